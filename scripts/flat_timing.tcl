# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of one mode at one corner
# ----------------------------------------------------------------------

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc write_report {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

foreach name {FLAT_DESIGN FLAT_NETLISTS FLAT_LIBS FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set session ${mode}_$corner
file mkdir $reports

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_DESIGN)]} {
  stop "link_design $::env(FLAT_DESIGN) failed"
}

# ----------------------------------------------------------------------
# Parasitics, each partition's under its instance
# ----------------------------------------------------------------------

read_spef $::env(FLAT_SPEF)
set partitions {}
if {[info exists ::env(FLAT_PARTITIONS)]} {
  set partitions $::env(FLAT_PARTITIONS)
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    stop "no partition instance $instance"
  }
  read_spef -path $instance $::env(FLAT_PART_SPEF)
}
figure partitions [llength $partitions]

# A driver without parasitics counts only where its net has a load, since
# the kit's adders leave their carry outputs open
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
write_report $reports/annotation_$session.rpt $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation count in the report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    stop "unparsed line of the annotation report: $name"
  }
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
figure unannotated_drivers $unannotated
figure unannotated_loaded_drivers $loaded

# ----------------------------------------------------------------------
# Constraints, clocks propagated through the built tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
figure clocks [join $clocks ,]

# Every line of this report is a fault of the constraints: an unclocked
# register, an unconstrained endpoint, a loop or a clock without a source
with_output_to_variable setup_checks {check_setup -verbose -unconstrained_endpoints}
write_report $reports/check_setup_$session.rpt $setup_checks
set problems 0
foreach line [split $setup_checks "\n"] {
  if {[string trim $line] ne ""} {
    incr problems
  }
}
figure setup_check_lines $problems

# ----------------------------------------------------------------------
# Slack, in all and for each capturing clock
# ----------------------------------------------------------------------

# Setup is judged at the slow corner only, hold at both
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set paths_report [open $reports/paths_$session.rpt w]

foreach check $checks {
  with_output_to_variable worst [list report_worst_slack -$check -digits 2]
  with_output_to_variable total [list report_tns -$check -digits 2]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+|-?INF)} $worst -> wns]} {
    stop "unparsed worst slack: $worst"
  }
  if {![regexp {tns (?:max |min )?(-?[0-9.]+)} $total -> tns]} {
    stop "unparsed total negative slack: $total"
  }
  figure ${check}_wns $wns
  figure ${check}_tns $tns

  foreach name $clocks {
    set ends [find_timing_paths -path_delay $check -to [get_clocks $name] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      figure ${name}_${check}_wns none
      continue
    }
    set worst_end [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst_end slack]} {
        set worst_end $end
      }
    }
    set endpoint [get_full_name [[$worst_end path] pin]]
    with_output_to_variable worst_path [list report_checks -path_delay $check -to $endpoint \
                                          -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    if {![regexp {Startpoint: (\S+)} $worst_path -> startpoint]} {
      stop "no startpoint in the path to $endpoint"
    }
    figure ${name}_${check}_wns [format %.2f [sta::time_sta_ui [$worst_end slack]]]
    figure ${name}_${check}_group [string map {" " _} [$worst_end path_group]]
    puts "PATH $name $check $startpoint $endpoint"

    # Every failing endpoint of the clock, for its total
    set failing [find_timing_paths -path_delay $check -to [get_clocks $name] \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set sum 0.0
    set count 0
    foreach end $failing {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set sum [expr {$sum + $slack}]
        incr count
      }
    }
    figure ${name}_${check}_tns [format %.2f $sum]
    figure ${name}_${check}_failing $count

    puts $paths_report "# $name $check"
    with_output_to_variable text [list report_checks -path_delay $check -to [get_clocks $name] \
                                    -group_path_count 10 -format end -digits 2]
    puts $paths_report $text
    puts $paths_report $worst_path
  }
}
close $paths_report

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------

# Insertion is the late arrival at a register's clock pin. Skew is the
# spread of the mean of early and late, since OCV between the branches
# is already counted in the slack. The macros are kept apart because
# their pins are clocked early on purpose.
set channel [open $reports/arrival_$session.rpt w]
puts $channel [format "%-8s %-9s %9s %9s  %s" clock kind early late pin]
foreach name $clocks {
  set head "($name ^) r "
  set counts [dict create registers 0 macros 0]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      stop "no arrival of $name at [get_full_name $pin]"
    }
    set master [get_property [$pin instance] ref_name]
    set kind [expr {[string match fake* $master] ? "macros" : "registers"}]
    puts $channel [format "%-8s %-9s %9.1f %9.1f  %s" $name $kind $early $late [get_full_name $pin]]
    set mid [expr {($early + $late) / 2.0}]
    if {[dict get $counts $kind] == 0} {
      set low($name,$kind) $mid
      set high($name,$kind) $mid
      set latest($name,$kind) $late
    }
    dict incr counts $kind
    if {$mid < $low($name,$kind)} {set low($name,$kind) $mid}
    if {$mid > $high($name,$kind)} {set high($name,$kind) $mid}
    if {$late > $latest($name,$kind)} {set latest($name,$kind) $late}
  }
  dict for {kind count} $counts {
    figure ${name}_${kind} $count
    if {$count > 0} {
      figure ${name}_${kind}_insertion_max [format %.1f $latest($name,$kind)]
      figure ${name}_${kind}_arrival_min [format %.1f $low($name,$kind)]
      figure ${name}_${kind}_arrival_max [format %.1f $high($name,$kind)]
      figure ${name}_${kind}_skew [format %.1f [expr {$high($name,$kind) - $low($name,$kind)}]]
    }
  }
}
close $channel

puts "FLAT DONE"
exit 0
