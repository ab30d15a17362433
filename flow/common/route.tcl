# ----------------------------------------------------------------------
# route.tcl    Global and detailed routing, fill
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/report.tcl

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage $build_dir/reports/global_route

write_db $build_dir/8_global_route.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# Estimates before routing read hold at the fast corner some ps better
# than extraction does, so hold is repaired once more on the routed wires
repair_routed_timing -hold_margin $hold_margin -hold_args [hold_repair_options] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

write_db $build_dir/9_route.odb
