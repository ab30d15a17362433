# ----------------------------------------------------------------------
# final.tcl    Finished layout, netlist and reports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 10_route

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
drt::check_drc -output_file $build/reports/final_check.rpt

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
save_checkpoint 11_final

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_design_area
report_clock_skew
puts [format "final: mean clk arrival at the top's registers %.1f ps (slow)" [mean_clock_arrival clk slow]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 20 -format end
  report_checks -path_delay min -corner fast -group_path_count 20 -format end
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set channel [open $build/reports/final.paths.rpt w]
puts $channel $paths
close $channel
