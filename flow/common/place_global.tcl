# ----------------------------------------------------------------------
# place_global.tcl    Global placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# One tie cell for each constant pin, such as the queue macros' write
# masks, placed beside its pin
repair_tie_fanout -separation 0.5 $tie_high
repair_tie_fanout -separation 0.5 $tie_low

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build_dir/4_global.odb
