# ----------------------------------------------------------------------
# cts.tcl    Tree of the top's registers below the trunk
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 5_trunk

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

set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clk_tap_root* [$inst getName]]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  }
  if {[string match ICG* $master]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend roots [[[$block findBTerm ring_clk] getNet] getName]
puts "cts: trees on [join $roots {, }]"

# The trunk now gives the partitions' clock pins their real arrival
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == mcr_part" *] -filter "name == clk"]

clock_tree_synthesis -clk_nets $roots -max_skew $max_skew

# Each table macro goes back onto the root of its gated net, ahead of the
# registers that take its read data, for the macros' 50 ps hold
foreach {iterm net} $table_clocks {
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------

set clock_tree_built 1
set flow_test_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
puts [format "cts: mean clk arrival at the top's registers %.1f ps (slow)" [mean_clock_arrival clk slow]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

save_checkpoint 6_cts
