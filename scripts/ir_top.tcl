# ----------------------------------------------------------------------
# ir_top.tcl    Static drop of the top grid, partitions spread
# ----------------------------------------------------------------------

set out_dir    $::env(IR_OUT)
set volts      $::env(IR_VOLTS)
set part_mw    $::env(IR_PART_MW)
set table_mw   $::env(IR_TABLE_MW)
set feed       $::env(IR_FEED)
set bump_pitch $::env(IR_BUMP_PITCH)
set bump_pad   $::env(IR_BUMP_PAD)
set load_step  $::env(IR_LOAD_STEP)
set m7_keep    $::env(IR_M7_KEEP)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}

# Load cells for the partitions' straps, one for each supply, read
# before the layout so that the timer knows them
set lef [open $out_dir/ir_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO ir_load_$net_name\n  CLASS CORE ;\n  SIZE 0.288 BY 0.288 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.288 0.288 ;\n    END\n  END $net_name"
  puts $lef "END ir_load_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out_dir/ir_loads.lef
read_def $::env(IR_DEF)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sheet resistance in ohm a square, as the sign-off command sets it for
# the kit. M8, M9 and their vias take its default, which lies above the
# extraction rules' 0.338 and 0.356 ohm a square.
set sheet {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
  V6 8.2    V7 8.2    V8 6.3
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_part"} {
    lappend partitions $inst
  }
}

# ----------------------------------------------------------------------
# Sparse partition feed (bad case only)
# ----------------------------------------------------------------------

# Keeps the M6 to M7 cuts onto the partitions' straps under one M7 strap
# in IR_M7_KEEP. Every top shape stays, so the grid remains connected
# and the case must fail on its drop.
if {$m7_keep > 1} {
  set m7 [$tech findLayer M7]
  set m6 [$tech findLayer M6]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set columns [lsort -integer -unique $columns]
    set removed {}
    for {set index 0} {$index < [llength $columns]} {incr index} {
      if {$index % $m7_keep != 0} {
        lappend removed [lindex $columns $index]
      }
    }

    set dropped 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $m6 || [$via getTopLayer] ne $m7} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over_partition 0
        foreach inst $partitions {
          set outline [$inst getBBox]
          if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            set over_partition 1
            break
          }
        }
        if {!$over_partition} {
          continue
        }
        foreach column $removed {
          if {abs($x - $column) < 272} {
            odb::dbSBox_destroy $box
            incr dropped
            break
          }
        }
      }
    }
    puts "ir: $net_name feeds the partitions under one M7 strap in $m7_keep, $dropped cuts removed"
  }
}

# ----------------------------------------------------------------------
# Partition loads
# ----------------------------------------------------------------------

# A partition draws its current along its M6 pin straps, through its own
# grid, and not at one point. Each strap becomes a plain wire of the top,
# and small loads on it share the partition's power. The partition's own
# drop is counted by its own run and added by the caller.
foreach net_name {VDD VSS} {
  dict set load_masters $net_name [[ord::get_db] findMaster ir_load_$net_name]
}

# A master's box in die coordinates, for the orientations that the
# floorplan uses
proc place_box {inst box} {
  set outline [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { }
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
  set left [$outline xMin]
  set bottom [$outline yMin]
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

set step [expr {round($load_step * $dbu)}]
set part_loads {}
foreach inst $partitions {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set points {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [place_box $inst $geometry] x0 y0 x1 y1
        odb::dbSBox_create $wire [$geometry getTechLayer] $x0 $y0 $x1 $y1 STRIPE
        set y [expr {($y0 + $y1) / 2 - 144}]
        for {set x [expr {$x0 + $step / 2}]} {$x + 288 <= $x1} {incr x $step} {
          lappend points $x $y
        }
      }
    }
    $iterm disconnect
    set count [expr {[llength $points] / 2}]
    set watts [expr {$part_mw * 1e-3 / $count}]
    set index 0
    foreach {x y} $points {
      set load [odb::dbInst_create $block [dict get $load_masters $net_name] "ir_[$inst getName]_${net_name}_$index"]
      $load setLocation $x $y
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      lappend part_loads $load $watts
      incr index
    }
    puts "ir: [$inst getName] $net_name spread over $count loads on its M6 straps"
  }
}

# ----------------------------------------------------------------------
# Feed
# ----------------------------------------------------------------------

# With the pins feed each rail is fed over the whole of its M9 pin
# straps, as the sign-off command feeds it.
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m9} {
          incr count
        }
      }
    }
  }
  dict set pin_straps $net_name $count
}

# With the bumps feed each rail is fed from bumps on M9 at IR_BUMP_PITCH
# in both directions. The VDD array is centred on the die, so that no
# edge lies more than half a pitch from its outer bumps, and the VSS
# array sits half a pitch east of it. A bump feeds the length of its
# strap under its pad. The pin shapes lie over the straps' own wires, so
# the straps stay when the pins are removed.
if {$feed eq "bumps"} {
  set pitch   [expr {round($bump_pitch * $dbu)}]
  set pad     [expr {round($bump_pad * $dbu)}]
  set die     [$block getDieArea]
  set columns [expr {int(ceil(double([$die dx]) / $pitch))}]
  set rows    [expr {int(ceil(double([$die dy]) / $pitch))}]
  set left    [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
  set bottom  [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m9} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
    }
    set shift [expr {$net_name eq "VDD" ? 0 : $pitch / 2}]

    # the strap nearest each column of the array takes its bumps
    set port [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $port]
    set bumps 0
    for {set column 0} {$column < $columns} {incr column} {
      set target [expr {$left + $shift + $column * $pitch}]
      set best {}
      foreach strap $straps {
        set distance [expr {abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $target)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $strap]
        }
      }
      if {$target > [$die xMax] || [lindex $best 0] > $pitch / 4} {
        continue
      }
      lassign [lindex $best 1] x0 y0 x1 y1
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$bottom + $row * $pitch}]
        odb::dbBox_create $bpin $m9 $x0 [expr {max($y - $pad / 2, $y0)}] $x1 [expr {min($y + $pad / 2, $y1)}]
        incr bumps
      }
    }
    $bpin setPlacementStatus FIRM
    puts "ir: $net_name fed from $bumps bumps on M9 at $bump_pitch um"
  }
} else {
  foreach net_name {VDD VSS} {
    puts "ir: $net_name fed over its [dict get $pin_straps $net_name] M9 pin straps"
  }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Cells take the workload's power. Each table macro takes the workload's
# figure plus its estimate, as the sign-off configuration adds it.
set instance_power {}
set file [open $::env(IR_POWER_TSV)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set instance_power $name $total
}
close $file

set cell_watts  0.0
set table_watts 0.0
set table_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "mcr_part" || [string match ir_* $name]} {
    continue
  }
  set watts 0.0
  if {[dict exists $instance_power $name]} {
    set watts [dict get $instance_power $name]
  }
  if {$master eq "fakeram7_2048x39"} {
    set watts [expr {$watts + $table_mw * 1e-3}]
    set table_watts [expr {$table_watts + $watts}]
    incr table_count
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
foreach {load watts} $part_loads {
  set_pdnsim_inst_power -inst [$load getName] -power $watts
}
puts [format "ir: cells %.2f mW, %d table macros %.2f mW, partitions %.2f mW each" \
  [expr {$cell_watts * 1e3}] $table_count [expr {$table_watts * 1e3}] $part_mw]

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0}]
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
puts "ir: analysis finished"
