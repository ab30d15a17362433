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
# on their own slice's branch after the tree is built, through a buffer
# on the branch's level that clocks them about 40 ps ahead of the
# registers, as their 50 ps hold asks.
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
estimate_parasitics -placement
set register_times {}
foreach pin [all_registers -clock $core_clock_port -clock_pins] {
  set time [clock_arrival $pin $core_clock_port]
  if {$time ne ""} {
    lappend register_times $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_target [expr {$register_mean - $macro_clock_lead - $macro_clock_buffer_delay}]
puts [format "clock tree: registers at %.1f ps, macro buffers driven from about %.1f ps" $register_mean $macro_target]

# Clock nets of a gated branch, with the arrival at each driver
proc branch_nets {net} {
  global core_clock_port
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [sta::db_to_sta_pin $iterm]
        lappend found [list $net [clock_arrival $driver $core_clock_port] $iterm]
      } elseif {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

foreach entry $macro_clocks {
  lassign $entry inst net pins
  set best $net
  set best_driver ""
  set best_gap 1e9
  set pin_box [[lindex $pins 0] getBBox]
  foreach candidate [branch_nets $net] {
    lassign $candidate branch time driver
    if {$time eq ""} continue
    set driver_box [$driver getBBox]
    set distance [expr {(abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
    set gap [expr {abs($time + $macro_clock_wire_delay * $distance - $macro_target)}]
    if {$gap < $best_gap} {
      set best $branch
      set best_driver $driver
      set best_gap $gap
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }

  # The buffer stands beside the branch's driver, so that the branch
  # carries only a short stub and the buffer drives the wire to the macro
  set box [$best_driver getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set loads [lmap iterm $pins {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location $location \
    -buffer_name macro_clock_ -net_name macro_clock_
}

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
