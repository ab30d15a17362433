# ----------------------------------------------------------------------
# shift.tcl    Timing of the finished top in scan shift
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 11_final $sdc_shift

foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

file mkdir $build/reports
with_output_to_variable report {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
}
set channel [open $build/reports/shift.rpt w]
puts $channel $report
close $channel
puts $report
