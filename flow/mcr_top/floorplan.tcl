# ----------------------------------------------------------------------
# floorplan.tcl    Die, partitions, table macros and rows
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_physical
read_verilog $netlist
link_design mcr_top
set flow_test_free 1
read_sdc $sdc_func

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set part_master [[ord::get_db] findMaster mcr_part]
set part_width  [to_um [$part_master getWidth]]
set part_height [to_um [$part_master getHeight]]

set west_x   [snap_up $side_margin $part_grid]
set east_x   [snap_up [expr {$west_x + $part_width + $channel}] $part_grid]
set die_w    [snap_up [expr {$east_x + $part_width + $side_margin}] $part_grid]

set south_y  [snap_up $edge_strip $row_height]
set spine_lo [expr {$south_y + $part_height}]
set north_y  [snap_up [expr {$spine_lo + $spine_height}] $row_height]
set die_h    [snap_up [expr {$north_y + $part_height + $edge_strip}] $row_height]
set centre_x [expr {$die_w / 2}]
set centre_y [expr {($spine_lo + $north_y) / 2}]

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_w $die_h $part_width $part_height [expr {$east_x - $west_x - $part_width}] [expr {$north_y - $spine_lo}]]

# The rows stop short of the north and south edges, so that no supply
# via stack stands beside the copy ports' M5 pins
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list 0 $port_keepout $die_w [expr {$die_h - $port_keepout}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# u_part0 and u_part1 north, u_part2 and u_part3 mirrored below the spine,
# so that every partition's inner edge faces the spine
set partitions [instances_of mcr_part]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] partitions found, 4 expected"
}
set part_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]

foreach inst $partitions place $part_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------

# Macro k holds bank k/2 and half k%2. The two banks of one half face one
# decode channel, and the merge lies between the halves at the centre.
set tables [instances_of fakeram7_2048x39]
if {[llength $tables] != 4} {
  error "floorplan: [llength $tables] table macros found, 4 expected"
}
set table_master [[lindex $tables 0] getMaster]
set table_width  [to_um [$table_master getWidth]]
set table_height [to_um [$table_master getHeight]]
set table_y      [snap_up [expr {$centre_y - $table_height / 2}] $row_height]

set inner_west [expr {$centre_x - $merge_width / 2 - $table_width}]
set inner_east [expr {$centre_x + $merge_width / 2}]
set table_places [dict create \
  0 [list [expr {$inner_west - $decode_channel - $table_width}] MY] \
  2 [list $inner_west R0] \
  1 [list $inner_east MY] \
  3 [list [expr {$inner_east + $table_width + $decode_channel}] R0]]

foreach inst $tables {
  regexp {g_macro\\?\[(\d)} [$inst getName] -> index
  lassign [dict get $table_places $index] x orient
  set x [snap_up $x $part_grid]
  # Without -exact the macro is moved onto the routing grid, which puts
  # its M4 pins on tracks; off the tracks the router finds no way in
  place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation $orient
}

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------

# The merge and the issue registers stay between the two inner macros, and
# the table's registers in the decode channels. Left to itself the placer
# spreads the hold decision towards the four partitions' input pins.
set block [ord::get_db_block]
set table_lo [um $table_y]
set table_hi [um [expr {$table_y + $table_height}]]
proc column {x_lo x_hi {y_lo ""} {y_hi ""}} {
  if {$y_lo eq ""} {
    set y_lo $::table_lo
    set y_hi $::table_hi
  }
  list [um [expr {$x_lo + $::macro_halo}]] $y_lo [um [expr {$x_hi - $::macro_halo}]] $y_hi
}
set merge_box  [column [expr {$inner_west + $table_width}] $inner_east \
  [um [expr {$centre_y - $merge_height / 2}]] [um [expr {$centre_y + $merge_height / 2}]]]
set decode_low [column [expr {$inner_west - $decode_channel}] $inner_west]
set decode_high [column [expr {$inner_east + $table_width}] [expr {$inner_east + $table_width + $decode_channel}]]

foreach {name module boxes} [list merge u_merge [list $merge_box] table u_table [list $decode_low $decode_high]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region $name holds $members cells of $module"
}

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y 0.54

foreach inst [concat $partitions $tables] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

save_checkpoint 1_floorplan
