# ----------------------------------------------------------------------
# global_route.tcl    Global route and repair on its wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 8_cts

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------

file mkdir $build/reports
global_route -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Electrical repair stays at placement: here it buffered some 6,000 nets
# for edges over the partitions that no limit asks for, and setup fell
# from +45 to -385 ps
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so the nets are routed again
global_route -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

save_checkpoint 9_global_route
