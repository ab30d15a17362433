# ----------------------------------------------------------------------
# write_def.tcl    DEF of a stage checkpoint
# ----------------------------------------------------------------------

read_db $::env(INPUT_DB)

# Unplaced cells are left out on request (UNPLACED_OUT), so that a
# floorplan taken as the start of a later layout holds only the cells
# that it places: macros, taps and end caps
if {[info exists ::env(UNPLACED_OUT)]} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "write_def: $removed unplaced cells left out"
}

write_def $::env(OUTPUT_DEF)
