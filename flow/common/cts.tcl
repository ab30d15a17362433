# ----------------------------------------------------------------------
# cts.tcl    Clock tree and repair against the built tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off before the
# tree is built and get a gate of their own after it, which clocks them
# ahead of the registers, as their 50 ps hold asks.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    lappend pins $iterm
  }
  if {$net eq "NULL"} continue
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend macro_clocks [list $inst $net $pins]
}
puts "clock tree: [llength $macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

source [file dirname [info script]]/report.tcl

# Each macro clock pin gets its own copy of its slice's clock gate, fed
# from the trunk net of the slice's gate and placed at the pin, so that
# the macro's clock leaves the trunk ahead of the branch to the
# registers. A gate per pin rather than per macro halves the load of
# each (25 fF a pin), which doubles the lead at the fast corner, from
# about 13 to 27 ps, and saves most hold buffers at the macro's inputs.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $macro_gate_master]
set index 0
foreach entry $macro_clocks {
  lassign $entry inst net pins
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock of [$inst getName] comes from no clock gate"
  }

  foreach iterm $pins {
    set copy [odb::dbInst_create $block $gate_master "macro_gate_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set macro_net [odb::dbNet_create $block "macro_clock_$index"]
    $macro_net setSigType CLOCK
    [$copy findITerm GCLK] connect $macro_net
    $iterm connect $macro_net
    set box [$iterm getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement

estimate_parasitics -placement
report_insertion $build_dir/reports/cts.tree.rpt

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage $build_dir/reports/cts
report_insertion $build_dir/reports/cts.insertion.rpt

write_db  $build_dir/7_cts.odb
write_def $build_dir/cts.def
