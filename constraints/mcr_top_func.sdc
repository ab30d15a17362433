# ----------------------------------------------------------------------
# mcr_top_func.sdc    Functional mode of the top level
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period   943 [get_ports clk]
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

# Scan shift and the reset bypass are off in functional mode. The layout
# flow sets flow_test_free to leave both pins free, so that the shift
# paths get hold repair as well.
if {![info exists ::flow_test_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Ingress feeds
# ----------------------------------------------------------------------

set ingress_inputs  [get_ports {ing0_valid ing0_desc[*] ing1_valid ing1_desc[*]}]
set ingress_outputs [get_ports {ing0_ready ing1_ready}]

set_input_delay  {*}$core_edge -max 470 $ingress_inputs
set_input_delay  {*}$core_edge -min   0 $ingress_inputs
set_output_delay {*}$core_edge -max 470 $ingress_outputs
set_output_delay {*}$core_edge -min   0 $ingress_outputs

# ----------------------------------------------------------------------
# Copy outputs
# ----------------------------------------------------------------------

set copy_inputs  [get_ports {copy_ready[*]}]
set copy_outputs [get_ports {copy_valid[*] copy_desc[*]}]

set_input_delay  {*}$core_edge -max 380 $copy_inputs
set_input_delay  {*}$core_edge -min   0 $copy_inputs
set_output_delay {*}$core_edge -max 380 $copy_outputs
set_output_delay {*}$core_edge -min   0 $copy_outputs

# ----------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min    0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min    0 $ring_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and reach only their reset
# synchronisers, so they get a wire bound of one core period and no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# clk and ring_clk are asynchronous. The ring nodes hold every word that
# crosses until a two-flop synchroniser has seen its request or
# acknowledge, so each crossing is bounded by one core period of wire and
# logic and has no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The chains carry no functional data and scan_out has no meaning in
# this mode, but every port keeps a budget, against the clock of its
# chain (bits 4, 13, 22, 31 and 40 are the ring_clk chains). A partition
# gives its own scan pins 400 ps and the wire between them and the west
# edge takes up to about 300 ps at SS, which leaves these ports 200 ps.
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

set_input_delay  {*}$core_edge -max 200 $core_scan_in
set_input_delay  {*}$core_edge -min   0 $core_scan_in
set_output_delay {*}$core_edge -max 200 $core_scan_out
set_output_delay {*}$core_edge -min   0 $core_scan_out
set_input_delay  {*}$ring_edge -max 200 $ring_scan_in
set_input_delay  {*}$ring_edge -min   0 $ring_scan_in
set_output_delay {*}$ring_edge -max 200 $ring_scan_out
set_output_delay {*}$ring_edge -min   0 $ring_scan_out
