# ----------------------------------------------------------------------
# handoff_check.tcl    One read-back session of the hand-off views
# ----------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set design $::env(CHECK_DESIGN)
set out    [open $::env(CHECK_OUT) w]

proc emit {args} {
  puts $::out [join $args " "]
  flush $::out
}

proc done {} {
  emit DONE
  close $::out
  exit 0
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}

if {[catch {link_design $::env(CHECK_LINK)} message]} {
  emit FAIL link [string map {"\n" " "} $message]
  done
}
emit LINKED $::env(CHECK_LINK)

# Pins of every instance of the hardened block that the netlist leaves
# without a net
set block [ord::get_db_block]
set instances 0
set open_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $design} {
    continue
  }
  incr instances
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
emit FIGURE instances $instances
emit FIGURE open_pins [llength $open_pins] [lrange $open_pins 0 4]

if {$mode eq "link"} {
  done
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# A driver without parasitics counts only where its net has a load, since
# the kit's adders leave some carry outputs open
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    emit FAIL spef no annotation count in the report
    done
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      emit FAIL spef unparsed line of the annotation report: $name
      done
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      incr loaded
    }
  }
  emit FIGURE unannotated_drivers $loaded $unannotated
}

# The written constraints of a mode are read as they are. The port check
# reads the project's own constraints before the tree, so that every port
# budget counts from the clock edge at the block's clock pin, which is
# where the timing model's arcs start; the model's own sessions see no
# registers and count from there anyway.
if {$mode eq "sdc"} {
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    emit FAIL sdc [string map {"\n" " "} $message]
    done
  }
} else {
  set ::flow_test_free 1
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    emit FAIL sdc [string map {"\n" " "} $message]
    done
  }

  # The top's constraints give the partitions' clock pins the latency of
  # their own tree until the top's tree is built. Here the partition
  # views supply it, so it is taken off again.
  set partition_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == mcr_part" *] -filter "name == clk"]
  if {[llength $partition_clocks] > 0} {
    unset_clock_latency $partition_clocks
  }
  set_propagated_clock [all_clocks]
}
emit FIGURE clocks [llength [all_clocks]]

if {$mode eq "sdc"} {
  emit FIGURE setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
  emit FIGURE hold_wns  [sta::format_time [sta::worst_slack_cmd min] 3]
  done
}

# ----------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------

# Cells whose only timing view is the typical one
set estimate_cells $::env(CHECK_ESTIMATE_CELLS)

proc path_cells {port side} {
  set direction [get_property $port direction]
  set found {}
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        set cell [get_property $inst ref_name]
        if {$cell in $::estimate_cells && $cell ni $found} {
          lappend found $cell
        }
      }
    }
  }
  return $found
}

# The worst setup slack of a port over the paths that a timing model can
# hold. A set_max_delay -ignore_clock_latency between clocks bounds a path
# by its data delay alone, while the model's check arcs carry the capture
# clock's latency, so where such a path is the port's worst the flat
# figure is taken over the other paths, and the bounded one is reported.
proc model_max {port direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  set held ""
  set bounded ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {[$end is_path_delay]} {
      if {$bounded eq "" || $slack < $bounded} {
        set bounded $slack
      }
    } elseif {$held eq "" || $slack < $held} {
      set held $slack
    }
  }
  if {$bounded eq "" || ($held ne "" && $held <= $bounded)} {
    return [list [get_property $port slack_max] -]
  }
  if {$held eq ""} {
    return [list [get_property $port slack_max] $bounded]
  }
  list $held $bounded
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    emit CLOCKPORT $name
    continue
  }
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if {$mode eq "flat"} {
    lassign [model_max $port $direction] max bounded
    if {$bounded ne "-"} {
      emit BOUNDED $name $bounded
    }
  }
  set arrival_max -
  set arrival_min -
  if {$direction eq "output"} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival_max [sta::format_time [$path arrival] 3]
    }
    set path [sta::vertex_worst_arrival_path $vertex min]
    if {$path ne "NULL" && $path ne ""} {
      set arrival_min [sta::format_time [$path arrival] 3]
    }
  }
  set estimates -
  if {$mode eq "flat"} {
    set cells [lsort -unique [concat [path_cells $port max] [path_cells $port min]]]
    if {[llength $cells] > 0} {
      set estimates [join $cells ,]
    }
  }
  emit PORT $name $direction $max $min $arrival_max $arrival_min $estimates
}

done
