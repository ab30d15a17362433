# ----------------------------------------------------------------------
# pins.tcl    Ports on the die edges
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 2_scan

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [to_um [$die xMax]]
set die_h [to_um [$die yMax]]

proc m5_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

# ----------------------------------------------------------------------
# Copy ports
# ----------------------------------------------------------------------

# Each copy port sits on the die edge straight across the 4 um strip from
# its partition pin, links 0 to 31 north and 32 to 63 south
set pin_length 0.2
set copy_pins 0
foreach inst [instances_of mcr_part] part {0 1 2 3} {
  set y [expr {$part < 2 ? $die_h - $pin_length / 2 : $pin_length / 2}]
  for {set link 0} {$link < $::mcr_part_links} {incr link} {
    set names [list copy_valid $link copy_ready $link]
    for {set bit 0} {$bit < 57} {incr bit} {
      lappend names copy_desc [expr {57 * $link + $bit}]
    }
    foreach {bus index} $names {
      set width [expr {$bus eq "copy_desc" ? 57 * $::mcr_part_links : $::mcr_part_links}]
      set iterm [$inst findITerm "$bus\[$index\]"]
      lassign [$iterm getAvgXY] found x
      if {!$found} {
        error "pins: no shape on [$inst getName]/$bus\[$index\]"
      }
      place_pin -pin_name "$bus\[[expr {$width * $part + $index}]\]" -layer $pin_layer_ns \
        -location [list [m5_track [to_um $x]] $y] -pin_size [list 0.024 $pin_length]
      incr copy_pins
    }
  }
}
puts "pins: $copy_pins copy ports placed"

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

# clk enters at the north edge in the channel between u_part0 and u_part1,
# where the trunk starts
place_pin -pin_name clk -layer $pin_layer_ns \
  -location [list [m5_track [expr {$die_w / 2}]] [expr {$die_h - $pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# Ingress, ring, resets, ring_clk and scan enter at the spine's west end
set part_box [[lindex [instances_of mcr_part] 2] getBBox]
set spine_lo [expr {[to_um [$part_box yMax]] + 2}]
set part_box [[lindex [instances_of mcr_part] 0] getBBox]
set spine_hi [expr {[to_um [$part_box yMin]] - 2}]

set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -region "left:$spine_lo-$spine_hi" -pin_names $west

proc port_group {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -min_distance 0.144 \
  -group_pins [concat ing0_valid ing0_ready [port_group ing0_desc*]] \
  -group_pins [concat ing1_valid ing1_ready [port_group ing1_desc*]] \
  -group_pins [port_group ring_in_*] \
  -group_pins [port_group ring_out_*] \
  -group_pins [port_group scan_in*] \
  -group_pins [port_group scan_out*]

save_checkpoint 2_pins
