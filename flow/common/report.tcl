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

# Insertion delay from the clock port to the register and macro clock
# pins at the slow corner, the mean of early and late arrival
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc report_insertion {file_name} {
  set channel [open $file_name w]
  puts $channel [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create registers {} macros {}]
    foreach pin [all_registers -clock $name -clock_pins] {
      set time [clock_arrival $pin $name]
      if {$time eq ""} continue
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set kind [expr {[$master isBlock] ? "macros" : "registers"}]
      dict lappend groups $kind $time
    }
    dict for {kind times} $groups {
      if {[llength $times] == 0} continue
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $channel
}
