# ----------------------------------------------------------------------
# place.tcl    Repair and detailed placement after stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 5_stitched

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------

# Stitching joined the top's own scan ports straight to the chain ends,
# so each gets its buffer beside the port. Repair would take the ring
# chain's buffer out again, since its path is false in functional mode.
foreach direction {in out} {
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    set net   [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [to_um $x] [to_um $y]]
    if {$direction eq "in"} {
      set loads [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    } else {
      set loads [get_ports "scan_out\[$chain\]"]
    }
    set buffer [insert_buffer -buffer_cell $scan_port_buffer -net [$net getName] -load_pins $loads \
      -location $location -buffer_name scan_${direction}_buffer_${chain}_ -net_name scan_${direction}_${chain}_]
    set_dont_touch $buffer
  }
}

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

save_checkpoint 6_placed
