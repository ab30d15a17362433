# ----------------------------------------------------------------------
# place_global.tcl    Port buffers and global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 3_pdn

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# The scan swap made the flops anew after the regions were drawn, so
# they go back into the region of their module here
set modules {merge u_merge table u_table}
foreach group [$block getGroups] {
  set module [dict get $modules [$group getName]]
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match "$module.*" [$inst getName]]} {
      $group addInst $inst
      incr added
    }
  }
  puts "place: $added scan flops back in region [$group getName]"
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets its own buffer, and the copy ports' buffers
# land in the strips between the partitions and the die edge. The scan
# ports get theirs once the chains are stitched.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density -skip_io
estimate_parasitics -placement
report_worst_slack -max

save_checkpoint 4_global
