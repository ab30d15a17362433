# ----------------------------------------------------------------------
# cts.tcl    Clock tree and repair against the built tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off and hung back
# on the root of their own gated branch after the tree is built, through
# a short chain of buffers, which clocks them ahead of the registers
# behind the same gate, as their 50 ps hold asks.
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

set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clocks {
  lassign $entry inst net pins
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [[lindex $pins 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set loads [lmap iterm $pins {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
  set index 0
  foreach cell [lreverse $macro_clock_buffers] {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads -location $location \
                  -buffer_name macro_clock_${index}_ -net_name macro_clock_${index}_]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    incr index
  }
}

source [file dirname [info script]]/report.tcl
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
repair_timing -setup -hold -hold_margin $hold_margin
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
