# ----------------------------------------------------------------------
# place_detail.tcl    Port buffers, repair and detailed placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# ----------------------------------------------------------------------
# Setup repair on the placed netlist
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage $build_dir/reports/placed

write_db  $build_dir/6_placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
