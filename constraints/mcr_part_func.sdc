# ----------------------------------------------------------------------
# mcr_part_func.sdc    Partition constraints, functional mode
# ----------------------------------------------------------------------
#
# Port budgets, derived from the top level's
#
# Every delay counts from the mean clock arrival at the registers. The top
# drives in_*, rst_n from its issue and reset registers at the spine centre
# and takes status_full into its status register there, so about 240 um of
# wire lies outside the partition on each of them. The copy ports run
# straight to the top's copy_* ports, whose own budget is 380 ps, through a
# BUFx4 port buffer (about 43 ps at SS with derate) and the 4 um strip.
#
#   Port                 Dir   Outside path                        Budget
#   in_*, rst_n          in    clock to output 80, wire 320          400 ps
#   status_full          out   wire 350, setup 20, margin 80         450 ps
#   copy_valid, _desc    out   top 380, port buffer 50, strip 10     440 ps
#   copy_ready           in    top 380, port buffer 50, strip 10     440 ps
#   ring_*, ring_rst_n   both  register ring at 100 MHz              4 ns
#
# The register ring node takes its frame a ring_clk cycle at each hop, so
# half the ring period is left to each side of the port.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 943
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# Scan is off in functional mode. The layout flow sets flow_test_free to
# leave both pins free, so that the shift paths get hold repair as well.
if {![info exists ::flow_test_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Core clock interface
# ----------------------------------------------------------------------

set core_at [at_mean_arrival clk]

set issue_inputs [get_ports {in_valid in_class[*] in_code[*] in_copy[*] in_drop[*] rst_n}]
set_input_delay {*}$core_at -max 400 $issue_inputs
set_input_delay {*}$core_at -min 0   $issue_inputs

set_output_delay {*}$core_at -max 450 [get_ports {status_full[*]}]
set_output_delay {*}$core_at -min 0   [get_ports {status_full[*]}]

set copy_outputs [get_ports {copy_valid[*] copy_desc[*]}]
set_output_delay {*}$core_at -max 440 $copy_outputs
set_output_delay {*}$core_at -min 0   $copy_outputs

set_input_delay {*}$core_at -max 440 [get_ports {copy_ready[*]}]
set_input_delay {*}$core_at -min 0   [get_ports {copy_ready[*]}]

# ----------------------------------------------------------------------
# Register ring interface
# ----------------------------------------------------------------------

set ring_at [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_at -max 4000 $ring_inputs
set_input_delay {*}$ring_at -min 0    $ring_inputs

set_output_delay {*}$ring_at -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_at -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Core chains 0 to 7 shift on clk, chain 8 on ring_clk. The pins carry no
# functional data, and the budget is that of the shift mode.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_at -max 400  [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_at -min 0    [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_at -max 400  $core_scan_in
set_input_delay  {*}$core_at -min 0    $core_scan_in
set_output_delay {*}$core_at -max 400  $core_scan_out
set_output_delay {*}$core_at -min 0    $core_scan_out
set_input_delay  {*}$ring_at -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_at -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_at -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_at -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# The ring node holds its frame, and the core side its answer, until the
# other side acknowledges through a two-flop synchroniser. The data is
# therefore stable when it is sampled, and the bound only keeps each bus
# within one core period so that no bit arrives a cycle behind the others.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
