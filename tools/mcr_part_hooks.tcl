# ----------------------------------------------------------------------
# mcr_part_hooks.tcl    laypnr's own controls for the partition's stages
# ----------------------------------------------------------------------

# Hold repair pads ends that already meet the hold margin unless told
# not to. The margin itself stays as the settings give it.
proc hold_repair_options {} {
  list -hold_missed_only
}
