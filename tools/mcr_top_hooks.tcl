# ----------------------------------------------------------------------
# mcr_top_hooks.tcl    laypnr's own controls for the top's stages
# ----------------------------------------------------------------------

# Trunk nets held to their layers
proc hold_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# laypnr's tree builder spends skew on timing unless it is bounded
proc tree_skew_options {skew} {
  list -max_skew $skew
}

# Hold repair in shift mends only the ends that miss its margin
proc shift_hold_options {} {
  list -hold_missed_only
}
