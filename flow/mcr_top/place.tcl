# ----------------------------------------------------------------------
# place.tcl    Port buffers, global and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 3_pdn

set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets its own buffer, and the copy ports' buffers
# land in the strips between the partitions and the die edge
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density -skip_io
estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

save_checkpoint 4_place
