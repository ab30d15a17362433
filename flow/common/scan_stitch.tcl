# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by clock branch and location
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Follow a clock pin back through clock gates, buffers and inverters to
# the clock port that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate or port that drives a flop's clock pin, which is the
# branch of the tree that the flop will sit on
proc clock_branch {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach candidate [$net getITerms] {
    if {[$candidate getIoType] eq "OUTPUT"} {
      return [[$candidate getInst] getName]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [dict create $core_clock_port {} $ring_clock_port {}]
set branches [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] has no clock from $core_clock_port or $ring_clock_port"
  }
  lassign [centre $inst] x y
  dict lappend domains $root [list $inst $x $y]
  if {$root eq $core_clock_port} {
    dict lappend branches [clock_branch [$inst findITerm CLK]] [list $inst $x $y]
  }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set row_height [expr {int(0.27 * $dbu)}]

# A segment climbs its west half in bands, each band taken in turn
# eastwards and westwards, and comes down its east half in the same way,
# so that it starts and ends at the edge with the scan ports. The band
# grows with the spacing of the segment's flops, for the shortest
# zigzag, and is never under four rows.
proc serpentine {flops band upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set bands [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set eastwards 1
  foreach row $bands {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastwards} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

proc band_height {flops} {
  global row_height
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set rows [expr {max(4, int(round($band / $row_height)))}]
  expr {$rows * $row_height}
}

proc region_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  concat [serpentine $west [band_height $west] 1] [serpentine $east [band_height $east] 0]
}

# The core flops are taken branch by branch, so that a scan link joins
# two flops behind the same clock gate and meets hold without buffers.
# Branches follow each other from west to east by their centres, each
# from west to east inside, and the chains cut that order into equal
# lengths. A chain then crosses between branches only where a branch
# ends.
set branch_centres {}
dict for {branch flops} $branches {
  set xs [lmap flop $flops {lindex $flop 1}]
  lappend branch_centres [list $branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set core_flops {}
foreach entry [lsort -real -index 1 $branch_centres] {
  set branch [lindex $entry 0]
  foreach flop [lsort -integer -index 1 [dict get $branches $branch]] {
    lappend core_flops [linsert $flop end $branch]
  }
}

set chains {}
set crossings 0
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $per_chain}]
  set group [lrange $core_flops $first [expr {$first + $per_chain - 1}]]
  set segments [dict create]
  foreach flop $group {
    dict lappend segments [lindex $flop 3] $flop
  }
  set order {}
  dict for {branch flops} $segments {
    lappend order {*}[lmap flop [region_order $flops] {lindex $flop 0}]
  }
  incr crossings [expr {[dict size $segments] - 1}]
  dict set chains $chain $order
}
set ring_flops [lsort -integer -index 1 [dict get $domains $ring_clock_port]]
dict set chains $ring_chain [lmap flop $ring_flops {lindex $flop 0}]
puts "scan chains: [dict size $branches] clock branches, $crossings crossings between branches"

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

# The last flop drives the scan output. It must be no synchroniser's
# first stage, and its output net must carry no port already.
proc fit_to_end {inst} {
  global sync_first_stage
  if {[string match $sync_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[fit_to_end [lindex $flops $index]]} break
  }
  if {$index < 0} {
    error "scan chain $chain has no flop that may end it"
  }
  if {$index != $last} {
    set end [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $end
    dict set chains $chain $flops
  }
}

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output. Its tie cell goes once nothing else
  # reads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $chain [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $flops] flops"
}
close $report

write_db $build_dir/5_stitched.odb
