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

# Timing-driven placement keeps the buffers of its trial repairs unless
# told otherwise, about 1,100 in the base revision and 1,900 in the
# failover one. It now only weights nets by timing, and the repair after
# placement buffers the nets that break a limit or are late, about 200
# and 750 buffers fewer.
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build_dir/4_global.odb
