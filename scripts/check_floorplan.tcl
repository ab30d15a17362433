# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed partition against its floorplan rules
# ----------------------------------------------------------------------

source $::env(LEVEL_DIR)/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------

set die_ok [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}]
verdict outline $die_ok "die [um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# The limit holds the synthesized netlist (cells and macros, before scan),
# as the outline was sized from it. The layout's own figure, with scan
# flops, repair buffers and the clock tree, is reported beside it.
set netlist_area $::env(SYNTH_AREA)
set netlist_utilisation [expr {$netlist_area / $core_area}]
verdict utilisation [expr {$netlist_utilisation <= $utilisation_max}] \
  [format "netlist %.1f%% (%.0f um2 with macros, core %.0f um2), limit %.0f%%" \
     [expr {100 * $netlist_utilisation}] $netlist_area $core_area [expr {100 * $utilisation_max}]]

set utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "NOTE layout utilisation: %.1f%% (cells %.0f um2, macros %.0f um2)" \
        [expr {100 * $utilisation}] $cell_area $macro_area]

# ----------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------

set slice_pitch [expr {($die_width - 2 * $core_margin_x) / $slices}]
set queue_count 0
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $queue_master} {
    verdict "macro $name" 0 "unexpected macro [[$inst getMaster] getName]"
    continue
  }
  incr queue_count
  regexp {\\?\[(\d+)\\?\]} $name -> link
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$link % 2 == 0 ? $queue_orient_even : $queue_orient_odd}]
  set x_low  [um [$box xMin]]
  set x_high [um [$box xMax]]
  set slice_low  [expr {$core_margin_x + $link * $slice_pitch}]
  set slice_high [expr {$slice_low + $slice_pitch}]
  set y_centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set ok [expr {$orient eq $wanted && $orient in {R0 MX MY R180} && $inside
                && $x_low >= $slice_low - 0.06 && $x_high <= $slice_high + 0.06
                && abs($y_centre - $die_height / 2) < 1.0
                && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict "macro $name" $ok \
    [format "%s at (%.2f, %.2f), slice %d spans %.2f to %.2f, status %s" \
       $orient $x_low [um [$box yMin]] $link $slice_low $slice_high [$inst getPlacementStatus]]
}
verdict "queue macro count" [expr {$queue_count == $slices}] "$queue_count of $slices"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No cell may stand within the halo of a macro or outside the core
set halo [expr {int(round($macro_halo * $dbu)) - 1}]
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend intruders "[$inst getName] (unplaced)"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] (outside core)"
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] (halo of [$macro getName])"
      break
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in a macro halo or outside the core [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Wanted edge and x range of each pin group
proc pin_rule {name} {
  global die_width core_margin_x slice_pitch
  if {[regexp {^copy_(valid|ready)\[(\d+)\]$} $name -> kind link]} {
    return [list north [expr {$core_margin_x + $link * $slice_pitch}] [expr {$core_margin_x + ($link + 1) * $slice_pitch}]]
  }
  if {[regexp {^copy_desc\[(\d+)\]$} $name -> bit]} {
    set link [expr {$bit / 57}]
    return [list north [expr {$core_margin_x + $link * $slice_pitch}] [expr {$core_margin_x + ($link + 1) * $slice_pitch}]]
  }
  if {[regexp {^(in_|status_full|clk$|rst_n$)} $name]} {
    return [list south [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]]
  }
  if {[regexp {^(ring_in_|ring_clk$|ring_rst_n$)} $name]} {
    return [list south 0 [expr {0.15 * $die_width}]]
  }
  if {[regexp {^ring_out_} $name]} {
    return [list south [expr {0.85 * $die_width}] $die_width]
  }
  if {[regexp {^(scan_|test_mode$)} $name]} {
    return [list south 0 $die_width]
  }
  return [list none 0 0]
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  lassign [pin_rule $name] edge low high
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inner
      }
      if {$side ne $edge || $x < $low || $x > $high || $layer ne $pin_layer} {
        lappend misplaced [format "%s (%s %s at x %.2f, wanted %s %.1f to %.1f)" $name $layer $side $x $edge $low $high]
      }
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "$pin_count signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] end]
set clock_top  [lindex [split $clock_layers -] end]
verdict "routing layers" [expr {$signal_top eq $top_layer && $clock_top eq $top_layer && $top_layer eq "M6"}] \
  "signal $signal_layers, clock $clock_layers, top $top_layer"

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high_shapes
      }
    }
  }
}
verdict "supply layers" [expr {$high_shapes == 0}] "$high_shapes supply shapes above $top_layer"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Clock port that reaches a clock pin through gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] ne "OUTPUT"} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst $cells {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict "scan flops" [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops plain flops with a scan twin left"

# Loads of a net, through the buffers and inverter pairs that repair
# puts on long wires
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads $out]
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm]
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set wanted_clock [expr {$chain == $ring_chain ? $ring_clock_port : $core_clock_port}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problems {}
  set last ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set next "NULL"
    set reached_port 0
    foreach load [loads $net] {
      lassign $load kind term
      if {$kind eq "bterm"} {
        if {[$term getName] eq "scan_out\[$chain\]"} {
          set reached_port 1
        }
        continue
      }
      if {[[$term getMTerm] getName] ne "SI"} continue
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $visited $name]} continue
      if {$next ne "NULL"} {
        lappend problems "fork after $last"
        break
      }
      dict set visited $name 1
      incr length
      set last $name
      if {![dict exists $scan_flops $name]} {
        lappend problems "$name is no scan flop"
      } else {
        dict incr scan_flops $name
      }
      if {[clock_port [$inst findITerm SE]] ne $scan_enable_port} {
        lappend problems "$name SE not driven from $scan_enable_port"
      }
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock ne $wanted_clock} {
        lappend problems "$name clocked from '$clock'"
      }
      set next [[$inst findITerm QN] getNet]
    }
    if {$next eq "NULL" && !$reached_port} {
      lappend problems "chain does not reach scan_out\[$chain\]"
    }
    set net $next
  }
  if {$last ne "" && [string match $sync_first_stage $last]} {
    lappend problems "ends on synchroniser stage $last"
  }
  lappend lengths $length
  verdict "scan chain $chain" [expr {$length > 0 && [llength $problems] == 0}] \
    "$length flops on $wanted_clock [lrange $problems 0 4]"
}

set orphans {}
dict for {name uses} $scan_flops {
  if {$uses != 1} {
    lappend orphans "$name ($uses)"
  }
}
verdict "scan coverage" [expr {[llength $orphans] == 0}] \
  "[llength $orphans] scan flops not on exactly one chain [lrange $orphans 0 4]"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict "chain balance" [expr {$longest - $shortest <= 0.02 * $longest + 2}] \
  "core chains $shortest to $longest flops"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
