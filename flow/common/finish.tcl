# ----------------------------------------------------------------------
# finish.tcl    Extraction, final timing and hand-off views
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/report.tcl

# ----------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

# The reports read back the SPEF that is handed off, so that they time
# exactly the parasitics that the views and the level above see
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_stage $build_dir/reports/final
report_insertion $build_dir/reports/final.insertion.rpt

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
