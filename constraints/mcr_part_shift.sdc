# ----------------------------------------------------------------------
# mcr_part_shift.sdc    Partition constraints, scan shift mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode, which also opens
# every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Core clock ports
# ----------------------------------------------------------------------

# Every port gets the tester's 4 ns, so that no path of the shift mode
# is left without a budget
set core_at [at_mean_arrival clk]

set core_inputs  [get_ports {in_* rst_n copy_ready[*] scan_en test_mode}]
set core_outputs [get_ports {status_full[*] copy_valid[*] copy_desc[*]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_at -max 4000 $core_inputs
set_input_delay  {*}$core_at -min 0    $core_inputs
set_input_delay  {*}$core_at -max 4000 $core_scan_in
set_input_delay  {*}$core_at -min 0    $core_scan_in
set_output_delay {*}$core_at -max 4000 $core_outputs
set_output_delay {*}$core_at -min 0    $core_outputs
set_output_delay {*}$core_at -max 4000 $core_scan_out
set_output_delay {*}$core_at -min 0    $core_scan_out

# ----------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------

set ring_at [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_* ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]

set_input_delay  {*}$ring_at -max 4000 $ring_inputs
set_input_delay  {*}$ring_at -min 0    $ring_inputs
set_output_delay {*}$ring_at -max 4000 $ring_outputs
set_output_delay {*}$ring_at -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# Each chain shifts on one clock, and the functional crossings carry no
# shift data. They keep a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
