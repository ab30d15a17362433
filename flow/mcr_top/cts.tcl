# ----------------------------------------------------------------------
# cts.tcl    Trees below the trunk, balance and repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 7_trunk

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------

# The tree builder would put the table macros on a tree of their own,
# clocked apart from the registers, so they leave the net while it works
set table_clocks {}
foreach inst [instances_of fakeram7_2048x39] {
  set iterm [$inst findITerm clk]
  lappend table_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

set tap  [lindex [lmap inst [$block getInsts] { expr {[string match clk_tap_root* [$inst getName]] ? [$inst getName] : [continue]} }] 0]
set feed [lindex [lmap inst [$block getInsts] { expr {[string match clk_gate_feed* [$inst getName]] ? [$inst getName] : [continue]} }] 0]
set roots [list [[[$block findInst $tap] findITerm Y] getNet]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[$inst findITerm GCLK] getNet]
    lappend gates [$inst getName]
  }
}
lappend roots [[$block findBTerm ring_clk] getNet]
set roots [lmap net $roots {$net getName}]
puts "cts: trees on [join $roots {, }]"

clock_tree_synthesis -clk_nets $roots -buf_list $cts_buffers -root_buf $trunk_buffer {*}[tree_skew_options $max_skew]

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

# Mean of early and late arrival at the slow corner, as the port budgets
# count it
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "cts: no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Walk a register's clock back through the tree's buffers to its root
proc branch_of {iterm} {
  global tap gates
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {$name eq $tap} {
      return tap
    }
    if {$name in $gates} {
      return gate
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The trunk now gives the partitions' clock pins their real arrival
set part_clk_pins [get_pins -of_objects [get_cells -filter "ref_name == mcr_part" *] -filter "name == clk"]
unset_clock_latency $part_clk_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set branches [dict create tap {} gate {}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set branch [branch_of $iterm]
  if {$branch ne ""} {
    dict lappend branches $branch [get_pins [$inst getName]/CLK]
  }
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# Every eighth register, for the means taken while the chains grow
proc sample_of {pins} {
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index 8} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

set part_arrival [mean_of $part_clk_pins]
set target [expr {$part_arrival + $part_insertion + $copy_lead}]
puts [format "cts: partition clk pins %.1f ps, top registers wanted at %.1f ps" $part_arrival $target]

# The table macros go back onto their gated net behind a buffer of their
# own beside the gate, since their 100 fF would slow the gate's output
# down by some 400 ps. Their branch is balanced to a lead ahead of the
# registers, for the macros' 50 ps hold.
foreach {iterm net} $table_clocks {
  $iterm connect $net
}
set table_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39" *] -filter "name == clk"]
set table_leaves {}
foreach pin $table_pins {
  lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
  set leaf [insert_buffer -buffer_cell $trunk_buffer -load_pins $pin -location [list [to_um $x] [to_um $y]] \
    -buffer_name clk_table_leaf -net_name clk_table_leaf]
  lappend table_leaves [get_pins -of_objects $leaf -filter "direction == input"]
}
set gate_inst [$block findInst [lindex $gates 0]]
lassign [$gate_inst getLocation] gate_x gate_y
set table_root [get_full_name [insert_buffer -buffer_cell $trunk_buffer -load_pins $table_leaves \
  -location [list [to_um $gate_x] [to_um $gate_y]] -buffer_name clk_table_root -net_name clk_table_root]]
set_dont_touch [get_cells $table_root]
set_dont_touch [get_cells -of_objects $table_leaves]
dict set branches table $table_pins
estimate_parasitics -placement

# Each branch gets delay stages ahead of its root until its registers'
# mean lies within half a stage of the target
set heads   [dict create tap $tap gate $feed table $table_root]
set targets [dict create tap $target gate $target table [expr {$target - $table_lead}]]
dict for {branch pins} $branches {
  set head [dict get $heads $branch]
  set wanted [dict get $targets $branch]
  set sample [sample_of $pins]
  set mean [mean_of $sample]
  set before_mean [mean_of $pins]
  set step $delay_step
  set stages 0
  lassign [[$block findInst $head] getLocation] x y
  set group [[$block findInst $head] getGroup]
  while {$mean + $step / 2 < $wanted && $stages < 40} {
    set input [get_pins $head/A]
    set net [get_nets -of_objects $input]
    unset_dont_touch $net
    unset_dont_touch [get_cells $head]
    set stage [insert_buffer -buffer_cell $delay_buffer -load_pins $input \
      -location [list [expr {[to_um $x] - 0.6 * ($stages + 1)}] [to_um $y]] \
      -buffer_name clk_${branch}_delay_ -net_name clk_${branch}_delay_]
    set_dont_touch $net
    set_dont_touch [get_cells $head]
    set_dont_touch $stage
    if {$group ne "NULL"} {
      $group addInst [$block findInst [get_full_name $stage]]
    }
    estimate_parasitics -placement
    set after [mean_of $sample]
    set step [expr {$after - $mean}]
    set mean $after
    set head [get_full_name $stage]
    incr stages
  }
  puts [format "cts: %-5s branch %5d sinks, %2d delay stages, mean %.1f ps before, %.1f ps after, %.1f wanted" \
    $branch [llength $pins] $stages $before_mean [mean_of $pins] $wanted]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(\w+_delay_|table_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------

puts [format "cts: partition clk pins %.1f ps after the balance" [mean_of $part_clk_pins]]

# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
set flow_test_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
puts [format "cts: mean clk arrival at the top's registers %.1f ps (slow)" [mean_clock_arrival clk slow]]
foreach pin $part_clk_pins {
  puts [format "cts: %-28s %7.1f ps" [get_full_name $pin] [arrival $pin]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

save_checkpoint 8_cts
