# ----------------------------------------------------------------------
# abstract.tcl    Block views for the level above
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

set view_dir $build_dir/abstract
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# ----------------------------------------------------------------------
# Timing view of this session's corner
# ----------------------------------------------------------------------

# Views of a placed block, for early checks of the level above, are timed
# on estimated wires
if {![info exists ::env(PLACED_VIEWS)]} {
  read_spef $build_dir/final.spef
}

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------

# Every layer in use (M1 to M6) is blocked over the whole block, which
# leaves M7 free for the top level's wires and supply straps
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
