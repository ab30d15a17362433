# ----------------------------------------------------------------------
# mcr_top_shift.sdc    Scan shift mode of the top level
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Before the tree the partitions' clock pins are taken 218 ps ahead of
# the top's registers, since the trunk will reach them that much earlier
# than the top's own tree (the routed partition's internal insertion)
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set partitions [get_cells -filter "ref_name == mcr_part" *]
  set_clock_latency -218 [get_pins -of_objects $partitions -filter "name == clk"]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The table macros have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_2048x39]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Bit 4 and bit 13 of each partition's nine are the ring_clk chains
set ring_chains {4 13 22 31 40}
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set bit 0} {$bit < 41} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in  [get_ports "scan_in[$bit]"]
    lappend ring_scan_out [get_ports "scan_out[$bit]"]
  } else {
    lappend core_scan_in  [get_ports "scan_in[$bit]"]
    lappend core_scan_out [get_ports "scan_out[$bit]"]
  }
}

set_input_delay  {*}$core_edge -max 4000 $core_scan_in
set_input_delay  {*}$core_edge -min    0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min    0 $core_scan_out
set_input_delay  {*}$ring_edge -max 4000 $ring_scan_in
set_input_delay  {*}$ring_edge -min    0 $ring_scan_in
set_output_delay {*}$ring_edge -max 4000 $ring_scan_out
set_output_delay {*}$ring_edge -min    0 $ring_scan_out

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# Held to the scan budget of 4 ns in shift, so no endpoint is left open
set_input_delay  {*}$core_edge -max 4000 [get_ports {ing0_valid ing0_desc[*] ing1_valid ing1_desc[*] copy_ready[*]}]
set_input_delay  {*}$core_edge -min    0 [get_ports {ing0_valid ing0_desc[*] ing1_valid ing1_desc[*] copy_ready[*]}]
set_output_delay {*}$core_edge -max 4000 [get_ports {ing0_ready ing1_ready copy_valid[*] copy_desc[*]}]
set_output_delay {*}$core_edge -min    0 [get_ports {ing0_ready ing1_ready copy_valid[*] copy_desc[*]}]
set_input_delay  {*}$ring_edge -max 4000 [get_ports {ring_in_*}]
set_input_delay  {*}$ring_edge -min    0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_edge -min    0 [get_ports {ring_out_*}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# With the synchronisers bypassed the reset pins drive the synchronous
# resets straight, so they get the scan budget against their own clock
set_input_delay {*}$core_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$core_edge -min    0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min    0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The two clocks stay asynchronous in shift and no chain crosses between
# them, so the functional crossings keep a bound of 5 ns and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
