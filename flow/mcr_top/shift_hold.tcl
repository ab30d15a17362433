# ----------------------------------------------------------------------
# shift_hold.tcl    Hold repair in scan shift on global routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The functional constraints leave the scan ports untimed, so their hold
# paths in shift are mended here, against the shift constraints
set ::clock_tree_built 1
load_checkpoint 9_global_route $sdc_shift

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route
estimate_parasitics -global_routing
report_worst_slack -min

# This stage sees the shift constraints alone, so a buffer that it adds
# where hold is already met can cost functional setup unseen. It mends
# only the ends that miss, where the layout tool allows that.
repair_timing -hold -hold_margin $route_hold_margin {*}[shift_hold_options]
detailed_placement
check_placement -verbose

global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

save_checkpoint 9_shift_hold
