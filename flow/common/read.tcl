# ----------------------------------------------------------------------
# read.tcl    Libraries, settings and design of a stage
# ----------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set level_dir $::env(LEVEL_DIR)
source $level_dir/settings.tcl

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Stages time the slow and the fast corner together. A view of one
# corner is written in a session of its own (CORNERS), since a second
# corner loaded beside it leaks into its clock to output times.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# Stages after the clock tree read the constraints with the tree built,
# so that the port budgets count from the registers' mean arrival
proc read_constraints {} {
  set ::flow_test_free 1
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# A floorplan stage sets the routing layers once it has tracks
if {[llength [[ord::get_db_tech] getLayers]] > 0 && [ord::get_db_block] ne "NULL" && [llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Clock nets are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------

# Further options of hold repair, which a hook of the layout tool may
# give. Plain OpenROAD has none here.
proc hold_repair_options {} {
  return {}
}

if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}
