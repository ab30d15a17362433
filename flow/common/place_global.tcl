# ----------------------------------------------------------------------
# place_global.tcl    Global placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build_dir/4_global.odb
