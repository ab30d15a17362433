# ----------------------------------------------------------------------
# break.tcl    Placed partition with floorplan faults
# ----------------------------------------------------------------------
#
# Each fault below must make the floorplan check fail on its own item.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Queue macro 3 turned upright on its side
foreach inst [$block getInsts] {
  if {[regexp {\[3\\?\].*u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# A copy pin moved to the inner edge
set pin [lindex [[$block findBTerm {copy_valid[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 0 [expr {100000 + $width}] $depth

# Chain 2 cut after its first flop, as the stitch listed it
set channel [open $::env(CHAINS)]
set names {}
set in_chain 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set in_chain [expr {$chain == 2}]
  } elseif {$in_chain && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $channel
[[$block findInst [lindex $names 1]] findITerm SI] disconnect

write_db $::env(BAD_DB)
