# ----------------------------------------------------------------------
# macros.tcl    Queue macro of each link slice
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set slice_pitch [expr {($die_width - 2 * $core_margin_x) / $slices}]
set macro_width [expr {double([[[ord::get_db] findMaster $queue_master] getWidth]) / $dbu}]

# Slice order follows the link number in the instance name
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} continue
  set name [$inst getName]
  if {![regexp {\\?\[(\d+)\\?\]} $name -> link]} {
    error "queue macro $name carries no link index"
  }
  lappend queues [list $link $name]
}
if {[llength $queues] != $slices} {
  error "found [llength $queues] queue macros, expected $slices"
}

# Pair k stands on the boundary between slices 2k and 2k+1
foreach entry [lsort -integer -index 0 $queues] {
  lassign $entry link name
  set pair_centre [expr {$core_x + (2 * ($link / 2) + 1) * $slice_pitch}]
  set pair_centre [expr {round($pair_centre / 0.054) * 0.054}]
  if {$link % 2 == 0} {
    set x [expr {$pair_centre - $macro_width - $pair_gap}]
    set orient $queue_orient_even
  } else {
    set x $pair_centre
    set orient $queue_orient_odd
  }
  place_macro -macro_name $name -location [list $x $queue_y] -orientation $orient
}
