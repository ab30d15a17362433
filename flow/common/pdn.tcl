# ----------------------------------------------------------------------
# pdn.tcl    Power grid stage
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

source $level_dir/pdn.tcl
pdngen

# Every instance must reach both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
