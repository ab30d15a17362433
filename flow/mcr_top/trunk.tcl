# ----------------------------------------------------------------------
# trunk.tcl    Core clock trunk to the partitions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 6_placed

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

# The buffers are legalised with the rest of the cells at the end and
# fixed after that
proc trunk_buffer {name master x y pins} {
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  get_full_name $inst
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

# The ungated registers hang on a tap at the centre, and the spine's root
# gate gets a feed of its own beside it. The tree stage delays each of
# the two until its registers are clocked with the partitions' own.
set gate_pins {}
set tap_sinks {}
foreach pin $top_sinks {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend tap_sinks $pin
  }
}
set gate_cell [get_cells -of_objects [lindex $gate_pins 0]]
lassign [[$block findInst [get_full_name $gate_cell]] getLocation] gate_x gate_y
set tap  [trunk_buffer clk_tap_root $trunk_buffer $centre_x [expr {$centre_y - 2}] $tap_sinks]
set feed [trunk_buffer clk_gate_feed $delay_buffer [to_um $gate_x] [to_um $gate_y] $gate_pins]

# ----------------------------------------------------------------------
# Routing of the trunk
# ----------------------------------------------------------------------

# The trunk is routed on M6 and M7 and is timed on those layers, where
# the layout tool can hold single nets to layers (tool hook)
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    lappend trunk_nets [get_nets [$net getName]]
  }
}
lappend trunk_nets [get_nets clk]
hold_to_layers $trunk_nets $trunk_layers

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

# Repairs and the tree builder leave the trunk as built. The tap's and
# the gate's own nets stay free, since the trees grow from them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_trunk_* $name]} {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [out_net $name]]
  }
  if {[string match clk_tap_root* $name] || [string match clk_gate_feed* $name]} {
    set_dont_touch [get_cells $name]
  }
}
set_dont_touch [get_nets clk]

# The buffers at the spine centre join the merge region, which keeps
# every other cell out
set merge_group [$block findGroup merge]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk_centre|tap_root|gate_feed)} [$inst getName]]} {
    $merge_group addInst $inst
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_t* [$inst getName]] || [string match clk_gate_feed* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set part_arrival [mean_arrival $part_clk_pins]
puts [format "trunk: partition clk pins %.1f ps, tap %.1f ps, gate feed %.1f ps at the slow corner" \
  $part_arrival [get_property [get_pins $tap/Y] arrival_max_rise] [get_property [get_pins $feed/Y] arrival_max_rise]]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match clk_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
  lassign [[$block findInst $inst] getLocation] x y
  puts [format "trunk: %-28s at %7.2f %7.2f um  %7.1f ps" $inst [to_um $x] [to_um $y] \
    [get_property [get_pins $inst/Y] arrival_max_rise]]
}
foreach pin $part_clk_pins {
  puts [format "trunk: %-28s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

save_checkpoint 7_trunk
