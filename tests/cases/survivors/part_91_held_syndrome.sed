# ----------------------------------------------------------------------
# part_91_held_syndrome.sed    Syndrome loaded into held_syndrome every cycle
# ----------------------------------------------------------------------

/^    if (read_valid && (!held_valid || held_leaves)) begin$/{
i\
    held_syndrome <= read_syndrome;
}
/^      held_syndrome <= read_syndrome;$/d
