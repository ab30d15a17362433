# ----------------------------------------------------------------------
# layout_census.tcl    Cells of a layout by class and hold endpoint
# ----------------------------------------------------------------------

read_db $::env(CENSUS_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------
# Class of each instance
# ----------------------------------------------------------------------

# Names come from the steps that made the cells: hold* from hold repair,
# input* and output* from the port buffers, clkbuf* and clkload* from the
# tree builder, macro_gate_* from the flow's own macro clock gates, and
# rebuffer*, split*, wire*, max_* and load_slew* from electrical repair
proc instance_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} { return fill }
  if {[$master isBlock]}                       { return macros }
  if {[string match TAPCELL* $master_name]}    { return taps }
  if {[regexp {^TIE(HI|LO)} $master_name]}     { return ties }
  if {[regexp {^hold[0-9]+$} $name]}           { return hold }
  if {[regexp {^(clkbuf|clkload|macro_gate_)} $name]} { return clock }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return ports }
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout)[0-9]*} $name]} { return repair }
  if {[regexp {^remap[0-9]*} $name]}           { return remap }
  if {[regexp {^SDF[HL]x} $master_name]}       { return scan }
  if {[regexp {^(DFF|DHL|DLL|ICG|ASYNC)} $master_name]} { return sequential }
  return logic
}

set classes {scan sequential logic remap hold repair ports taps clock ties macros fill}
foreach class $classes {
  dict set count $class 0
  dict set area  $class 0.0
}

# Growth of each scan flop over the plain flop of the same drive
set scan_growth 0.0
foreach inst [$block getInsts] {
  set class [instance_class $inst]
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [area_um2 $master]}]
  dict set class_of [$inst getName] $class
  if {$class eq "scan" && [regexp {^SDF([HL])x(\d)_(.*)$} [$master getName] -> edge drive flavour]} {
    set plain [$db findMaster "DFF${edge}QNx${drive}_${flavour}"]
    if {$plain ne "NULL"} {
      set scan_growth [expr {$scan_growth + [area_um2 $master] - [area_um2 $plain]}]
    }
  }
}

set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set routed_um2 0.0
foreach class $classes {
  if {$class ne "fill"} {
    set routed_um2 [expr {$routed_um2 + [dict get $area $class]}]
  }
}

# ----------------------------------------------------------------------
# Endpoint behind each hold buffer
# ----------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Class of one sink of a net: a port, a queue macro pin, a scan input,
# a flop's data input, a clock gate's enable or other logic
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "queue macro" }
  set master_name [$master getName]
  if {[regexp {^SDF} $master_name]} {
    return [expr {$pin eq "SI" ? "scan input" : ($pin eq "SE" ? "scan enable" : "flop D")}]
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} { return "flop D" }
  if {[regexp {^ICG} $master_name]} { return "clock gate enable" }
  return "other logic"
}

# The class of what a net drives, a further hold buffer first
proc net_class {net} {
  global class_of
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds "output port"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[dict get $class_of [[$iterm getInst] getName]] eq "hold"} {
      return "further hold buffer"
    }
    lappend kinds [sink_class $iterm]
  }
  foreach kind {"output port" "queue macro" "scan input" "flop D" "clock gate enable" "scan enable" "other logic"} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return "nothing"
}

# The last net of a run of hold buffers
proc chain_end {inst} {
  global class_of
  for {set step 0} {$step < 64} {incr step} {
    set net [[output_iterm $inst] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [dict get $class_of [[$iterm getInst] getName]] eq "hold"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set inst $next
  }
  return $net
}

set endpoint_kinds {"scan input" "queue macro" "flop D" "other logic" "further hold buffer" "output port" "clock gate enable" "scan enable" "nothing"}
foreach kind $endpoint_kinds {
  dict set direct $kind 0
  dict set final  $kind 0
}
# The pins at the end of each run, named without bit indices
proc end_names {net} {
  set names {}
  foreach bterm [$net getBTerms] {
    lappend names "port [regsub -all {\[[0-9]+\]} [$bterm getName] {}]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]}]
    if {[string match _* $name]} {
      set name [[$inst getMaster] getName]
    }
    lappend names "$name/[regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] {[]}]"
  }
  lsort -unique $names
}

set run_ends [dict create]
foreach inst [$block getInsts] {
  if {[dict get $class_of [$inst getName]] ne "hold"} continue
  set net [[output_iterm $inst] getNet]
  dict incr direct [net_class $net]
  set end [chain_end $inst]
  dict incr final [net_class $end]
  dict incr run_ends [join [end_names $end] ", "]
}

# ----------------------------------------------------------------------
# Net behind each design-repair buffer
# ----------------------------------------------------------------------

# Back through repair and port buffers to the driver of the net that the
# repair split, named without bit indices
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc split_net_source {inst} {
  global class_of
  for {set step 0} {$step < 64} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return "no input"
    }
    foreach bterm [$net getBTerms] {
      return "port [regsub -all {\[[0-9]+\]} [$bterm getName] {}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    if {[dict get $class_of [$driver getName]] in {repair ports}} {
      set inst $driver
      continue
    }
    set kind [expr {[[$driver getMaster] isBlock] ? "macro" : ([dict get $class_of [$driver getName]] in {scan sequential} ? "register" : "logic")}]
    set name [regsub -all {\\?\[[0-9]+\\?\]} [$driver getName] {[]}]
    if {$kind eq "logic"} {
      set name [[$driver getMaster] getName]
    }
    return "$kind $name"
  }
  return "loop"
}

set sources [dict create]
foreach inst [$block getInsts] {
  if {[dict get $class_of [$inst getName]] ne "repair"} continue
  dict incr sources [split_net_source $inst]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set labels {
  scan       "scan flops (SDFH, SDFL)"
  sequential "other flops, latches and clock gates"
  logic      "synthesized logic"
  remap      "logic rebuilt by setup repair"
  hold       "hold buffers"
  repair     "design-repair buffers"
  ports      "port buffers"
  taps       "taps"
  clock      "clock tree buffers and macro clock gates"
  ties       "tie cells"
  macros     "queue macros"
  fill       "fill and decap (not counted)"
}

set report [open $::env(CENSUS_REPORT) w]
puts $report "census of $::env(CENSUS_DB)"
puts $report ""
puts $report [format "%-44s %8s %10s" class cells um2]
foreach class $classes {
  puts $report [format "%-44s %8d %10.1f" [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
}
puts $report [format "%-44s %8s %10.1f" "scan flops, growth over plain flops" "" $scan_growth]
puts $report [format "%-44s %8s %10.1f" "routed total (cells, taps, macros)" "" $routed_um2]
puts $report [format "%-44s %8s %10.1f" "core" "" $core_um2]
puts $report [format "routed utilisation %.1f%%" [expr {100.0 * $routed_um2 / $core_um2}]]
if {[info exists ::env(SYNTH_AREA)] && $::env(SYNTH_AREA) ne ""} {
  puts $report [format "netlist utilisation %.1f%% (synthesized %.1f um2 with macros)" \
    [expr {100.0 * $::env(SYNTH_AREA) / $core_um2}] $::env(SYNTH_AREA)]
}
puts $report ""
puts $report [format "%-24s %8s %8s" "hold buffer drives" direct "run end"]
foreach kind $endpoint_kinds {
  puts $report [format "%-24s %8d %8d" $kind [dict get $direct $kind] [dict get $final $kind]]
}
puts $report ""
puts $report "hold buffers by the pins at the end of their run, largest groups"
set listed 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $run_ends {list $key $value}]] {
  if {[incr listed] > 25} break
  puts $report [format "  %6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report ""
puts $report "design-repair buffers by the net they split, largest groups"
set listed 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $sources {list $key $value}]] {
  if {[incr listed] > 25} break
  puts $report [format "  %6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report
puts "census: [dict get $count hold] hold buffers, [format %.1f%% [expr {100.0 * $routed_um2 / $core_um2}]] routed"
