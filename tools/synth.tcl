# ----------------------------------------------------------------------
# synth.tcl    Synthesis script for gatesyn
# ----------------------------------------------------------------------
#
# Called by tools.mk as: gatesyn tools/synth.tcl, with the settings in
# the environment.

# ----------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------

set top        $::env(DESIGN)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set lib_files  $::env(SYNTH_LIB_FILES)
set sdc_file   $::env(SYNTH_SDC)
set dont_use   $::env(DONT_USE_CELLS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The macros' views come last, since the first file sets the units
read_liberty {*}$lib_files
set_dont_use $dont_use

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Every register keeps its polarity and its name, so that the netlist
# pairs with the RTL register by register in the equivalence check and
# in the sign-off rules check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
link_design $top

# The flow leaves the test pins free, as the layout does
set flow_test_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
