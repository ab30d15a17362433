# ----------------------------------------------------------------------
# pins.tcl    Pin placement of the partition
# ----------------------------------------------------------------------
#
# In the partition's own frame the inner edge, towards the spine, is the
# south edge and the outer edge, towards the copy ports, the north edge.

set slice_pitch [expr {($die_width - 2 * $core_margin_x) / $slices}]
set track_offset 0.012
set track_pitch  0.048

proc snap_to_track {x} {
  global track_offset track_pitch
  expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

proc put_pin {name x edge} {
  global pin_layer pin_width pin_depth die_height
  if {$edge eq "north"} {
    set y [expr {$die_height - $pin_depth / 2}]
  } else {
    set y [expr {$pin_depth / 2}]
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_width $pin_depth]
}

# Spread pins from their wanted places to at least one pitch apart, in
# the order of those places: a pass eastwards, then one back from the
# east end of the edge
proc spread_pins {wishes edge} {
  global pin_pitch die_width
  set names {}
  set places {}
  set last -1e9
  foreach item [lsort -real -index 1 $wishes] {
    lassign $item name x
    set x [expr {max($x, $last + $pin_pitch)}]
    lappend names $name
    lappend places $x
    set last $x
  }
  set next [expr {$die_width - 1.0 + $pin_pitch}]
  for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set x [expr {min([lindex $places $index], $next - $pin_pitch)}]
    lset places $index $x
    set next $x
  }
  foreach name $names x $places {
    put_pin $name [snap_to_track $x] $edge
  }
}

# ----------------------------------------------------------------------
# Outer edge: copy ports above their slices
# ----------------------------------------------------------------------

for {set link 0} {$link < $slices} {incr link} {
  set names [list "copy_valid\[$link\]" "copy_ready\[$link\]"]
  for {set bit 0} {$bit < 57} {incr bit} {
    lappend names "copy_desc\[[expr {57 * $link + $bit}]\]"
  }
  set span [expr {$pin_pitch * ([llength $names] - 1)}]
  set start [expr {$core_margin_x + ($link + 0.5) * $slice_pitch - $span / 2}]
  set index 0
  foreach name $names {
    put_pin $name [snap_to_track [expr {$start + $index * $pin_pitch}]] north
    incr index
  }
}

# ----------------------------------------------------------------------
# Inner edge
# ----------------------------------------------------------------------

set wishes {}
set centre [expr {$die_width / 2}]

# Issue bus, status, clock and reset at the centre, facing the merge
set centre_pins {}
lappend centre_pins in_valid "in_class\[0\]" "in_class\[1\]"
for {set bit 0} {$bit < 64} {incr bit} {
  lappend centre_pins "in_code\[$bit\]"
}
for {set link 0} {$link < $slices} {incr link} {
  lappend centre_pins "in_copy\[$link\]" "in_drop\[$link\]"
  for {set class 0} {$class < 4} {incr class} {
    lappend centre_pins "status_full\[[expr {4 * $link + $class}]\]"
  }
}
set half [expr {[llength $centre_pins] / 2}]
set west_half [lrange $centre_pins 0 [expr {$half - 1}]]
set east_half [lrange $centre_pins $half end]
set index 0
foreach name $west_half {
  lappend wishes [list $name [expr {$centre - ([llength $west_half] - $index + 1) * $pin_pitch}]]
  incr index
}
lappend wishes [list rst_n [expr {$centre - $pin_pitch}]]
lappend wishes [list clk $centre]
set index 0
foreach name $east_half {
  lappend wishes [list $name [expr {$centre + ($index + 1) * $pin_pitch}]]
  incr index
}

# Register ring in at the west end, out at the east end
set west_x 1.0
set east_x [expr {$die_width - 1.0}]
lappend wishes [list ring_clk $west_x] [list ring_rst_n $west_x] [list "scan_in\[$ring_chain\]" $west_x]
foreach port [get_ports ring_in_*] {
  lappend wishes [list [get_full_name $port] $west_x]
}
foreach port [get_ports ring_out_*] {
  lappend wishes [list [get_full_name $port] $east_x]
}
lappend wishes [list "scan_out\[$ring_chain\]" $east_x]

# Core chain k runs through slice pair k, in and out at its ends
lappend wishes [list scan_en [expr {$centre - 70}]] [list test_mode [expr {$centre - 70}]]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pair_west [expr {$core_margin_x + 2 * $chain * $slice_pitch}]
  lappend wishes [list "scan_in\[$chain\]"  [expr {$pair_west + 0.25 * $slice_pitch}]]
  lappend wishes [list "scan_out\[$chain\]" [expr {$pair_west + 1.75 * $slice_pitch}]]
}

spread_pins $wishes south
