name,figure,value
mcr_part,bench_cells_per_kcycle,1000
mcr_part,bench_cycles,7004
mcr_part,bench_first_copy_cycles,11
mcr_part,bench_full_end_ns,2586.65
mcr_part,bench_full_start_ns,1643.65
mcr_part,bench_idle_end_ns,3863.94
mcr_part,bench_idle_start_ns,2920.94
mcr_part,bench_link_copies_per_kcycle,1000
mcr_part,cell_area_um2,4824.97
mcr_part,core_area_um2,15569
mcr_part,die_area_um2,15929.3
mcr_part,excepted_endpoints,288
mcr_part,exceptions,12
mcr_part,hold_slack_ns,0.004041
mcr_part,max_delays_ns,10.943
mcr_part,period_ns,0.943
mcr_part,power_mw,47.7207
mcr_part,setup_slack_ns,0.058476
mcr_part,synth_cells,28222
mcr_part,timed_endpoints,29492
mcr_part,wire_length_um,199921
mcr_part-failover,bench_cells_per_kcycle,1000
mcr_part-failover,bench_cycles,7004
mcr_part-failover,bench_first_copy_cycles,11
mcr_part-failover,bench_full_end_ns,2586.65
mcr_part-failover,bench_full_start_ns,1643.65
mcr_part-failover,bench_idle_end_ns,3863.94
mcr_part-failover,bench_idle_start_ns,2920.94
mcr_part-failover,bench_link_copies_per_kcycle,1000
mcr_part-failover,cell_area_um2,5442.74
mcr_part-failover,core_area_um2,15569
mcr_part-failover,die_area_um2,15929.3
mcr_part-failover,excepted_endpoints,304
mcr_part-failover,exceptions,12
mcr_part-failover,hold_slack_ns,0.003019
mcr_part-failover,max_delays_ns,10.943
mcr_part-failover,period_ns,0.943
mcr_part-failover,power_mw,47.9848
mcr_part-failover,setup_slack_ns,0.044742
mcr_part-failover,synth_cells,31943
mcr_part-failover,timed_endpoints,32470
mcr_part-failover,wire_length_um,239265
mcr_top,bench_cells_per_kcycle,1000
mcr_top,bench_cycles,7004
mcr_top,bench_first_copy_cycles,11
mcr_top,bench_full_end_ns,2586.65
mcr_top,bench_full_start_ns,1643.65
mcr_top,bench_idle_end_ns,3863.94
mcr_top,bench_idle_start_ns,2920.94
mcr_top,bench_link_copies_per_kcycle,1000
mcr_top,cell_area_um2,2955.38
mcr_top,core_area_um2,176770
mcr_top,die_area_um2,177414
mcr_top,excepted_endpoints,360
mcr_top,exceptions,14
mcr_top,hold_slack_ns,0.005793
mcr_top,max_delays_ns,5.943
mcr_top,period_ns,0.943
mcr_top,power_mw,207.965
mcr_top,setup_slack_ns,0.025944
mcr_top,synth_cells,9012
mcr_top,timed_endpoints,19672
mcr_top,wire_length_um,456116
mcr_top-failover,bench_cells_per_kcycle,1000
mcr_top-failover,bench_cycles,7004
mcr_top-failover,bench_first_copy_cycles,11
mcr_top-failover,bench_full_end_ns,2586.65
mcr_top-failover,bench_full_start_ns,1643.65
mcr_top-failover,bench_idle_end_ns,3863.94
mcr_top-failover,bench_idle_start_ns,2920.94
mcr_top-failover,bench_link_copies_per_kcycle,1000
mcr_top-failover,cell_area_um2,2871.59
mcr_top-failover,core_area_um2,176770
mcr_top-failover,die_area_um2,177414
mcr_top-failover,excepted_endpoints,360
mcr_top-failover,exceptions,14
mcr_top-failover,hold_slack_ns,0.009327
mcr_top-failover,max_delays_ns,5.943
mcr_top-failover,period_ns,0.943
mcr_top-failover,power_mw,208.921
mcr_top-failover,setup_slack_ns,0.016986
mcr_top-failover,synth_cells,9012
mcr_top-failover,timed_endpoints,19672
mcr_top-failover,wire_length_um,462759
