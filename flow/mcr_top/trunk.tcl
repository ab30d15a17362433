# ----------------------------------------------------------------------
# trunk.tcl    Core clock trunk to the partitions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 4_place

set block [ord::get_db_block]
set die   [$block getDieArea]
set centre_x [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]

set partitions [instances_of mcr_part]
set north_box  [[lindex $partitions 0] getBBox]
set south_box  [[lindex $partitions 2] getBBox]
set centre_y   [to_um [expr {([$north_box yMin] + [$south_box yMax]) / 2}]]
set channel_y  [to_um [expr {([$north_box yMin] + [$north_box yMax]) / 2}]]

proc pin_x {inst name} {
  lassign [[$inst findITerm $name] getAvgXY] found x
  to_um $x
}

proc loads_of {net_name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc trunk_buffer {name master x y pins} {
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $odb_inst setPlacementStatus FIRM
  return [$odb_inst getName]
}

# insert_buffer numbers the names it is given
proc out_net {inst} {
  [[[[ord::get_db_block] findInst $inst] findITerm Y] getNet] getName
}

proc in_pin {inst} {
  get_pins $inst/A
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# From the north edge down the channel to the spine centre, then an H on
# M6 and M7 to the partitions' clk pins at the middle of their inner edges
set part_clk_pins [get_pins -of_objects [get_cells -filter "ref_name == mcr_part" *] -filter "name == clk"]
set part_clk_names [lmap pin $part_clk_pins { get_full_name $pin }]
set top_sinks {}
foreach pin [loads_of clk] {
  if {[get_full_name $pin] ni $part_clk_names} {
    lappend top_sinks $pin
  }
}

set north  [trunk_buffer clk_trunk_north $trunk_buffer $centre_x $channel_y [loads_of clk]]
set centre [trunk_buffer clk_trunk_centre $trunk_buffer $centre_x $centre_y [loads_of [out_net $north]]]

set west_x [pin_x [lindex $partitions 0] clk]
set east_x [pin_x [lindex $partitions 1] clk]
set west_pins [get_pins [list [[lindex $partitions 0] getName]/clk [[lindex $partitions 2] getName]/clk]]
set east_pins [get_pins [list [[lindex $partitions 1] getName]/clk [[lindex $partitions 3] getName]/clk]]

set west [trunk_buffer clk_trunk_west $trunk_buffer $west_x $centre_y $west_pins]
set east [trunk_buffer clk_trunk_east $trunk_buffer $east_x $centre_y $east_pins]
trunk_buffer clk_trunk_centre_west $trunk_buffer [expr {$centre_x - 2}] $centre_y [in_pin $west]
trunk_buffer clk_trunk_centre_east $trunk_buffer [expr {$centre_x + 2}] $centre_y [in_pin $east]

# ----------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------

# The top's own registers hang on a tap behind a delay chain at the
# centre, so that they are clocked about as late as the partitions'
# registers behind their clk pins
set tap [trunk_buffer clk_tap_root $trunk_buffer [expr {$centre_x}] [expr {$centre_y - 2}] $top_sinks]

# ----------------------------------------------------------------------
# Routing of the trunk
# ----------------------------------------------------------------------

# The trunk is routed on M6 and M7 and is timed on those layers

set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_tap_* [$net getName]]} {
    lappend trunk_nets [get_nets [$net getName]]
  }
}
lappend trunk_nets [get_nets clk]
set_net_routing -layers $trunk_layers $trunk_nets

# The partitions' planned latency gives way to the trunk's own
unset_clock_latency $part_clk_pins
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set part_arrival [mean_arrival $part_clk_pins]
set tap_arrival  [get_property [get_pins $tap/Y] arrival_max_rise]
set top_tree     [expr {[info exists ::env(TOP_TREE)] ? $::env(TOP_TREE) : 120}]
set chain_delay  [expr {$part_arrival + $part_insertion - $top_tree - $tap_arrival}]
puts [format "trunk: partition clk pins %.1f ps, tap root %.1f ps, delay wanted %.1f ps" \
  $part_arrival $tap_arrival $chain_delay]

set stage 0
while {$chain_delay > 0 && $stage < 40} {
  set before [get_property [in_pin $tap] arrival_max_rise]
  trunk_buffer clk_tap_delay_$stage $delay_buffer [expr {$centre_x + 0.5 * ($stage % 8)}] \
    [expr {$centre_y - 3 - 0.27 * ($stage / 8)}] [in_pin $tap]
  estimate_parasitics -placement
  set after [get_property [in_pin $tap] arrival_max_rise]
  set chain_delay [expr {$chain_delay - ($after - $before)}]
  incr stage
}

# Repairs and the tree builder leave the trunk as built. The tap's own
# net stays free, since the tree of the top's registers grows from it.
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_tap_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [out_net [$inst getName]]]
  }
  if {[string match clk_tap_root* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets clk]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set part_arrival [mean_arrival $part_clk_pins]
set tap_arrival  [get_property [get_pins $tap/Y] arrival_max_rise]
puts [format "trunk: %d delay stages, partition clk pins %.1f ps, top tap %.1f ps at the slow corner" \
  $stage $part_arrival $tap_arrival]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match clk_t* [$inst getName]] ? [$inst getName] : [continue]} }]] {
  lassign [[$block findInst $inst] getLocation] x y
  puts [format "trunk: %-28s at %7.2f %7.2f um  %7.1f ps" $inst [to_um $x] [to_um $y] \
    [get_property [get_pins $inst/Y] arrival_max_rise]]
}
foreach pin $part_clk_pins {
  puts [format "trunk: %-28s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

save_checkpoint 5_trunk
