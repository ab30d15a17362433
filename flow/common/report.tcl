# ----------------------------------------------------------------------
# report.tcl    Timing, area and design checks of a stage
# ----------------------------------------------------------------------

proc report_stage {prefix} {
  file mkdir [file dirname $prefix]

  with_output_to_variable timing {
    report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 10 -corner fast
  }
  set channel [open $prefix.paths.rpt w]
  puts $channel $timing
  close $channel

  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_setup -verbose
  }
  set channel [open $prefix.summary.rpt w]
  puts $channel $summary
  close $channel
  puts $summary
}
