# ----------------------------------------------------------------------
# route.tcl    Fill cells and detailed route
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_checkpoint 9_shift_hold

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------

# The kit has no metal fill, so fill means filler and decap cells. They
# go in ahead of the router, which then routes round their rails.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

global_route
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

drt::check_drc -output_file $build/reports/route_check.rpt

# Extraction drops the router's patches, so the checkpoint is saved first
save_checkpoint 10_route

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
