# ----------------------------------------------------------------------
# top_90_held_code.sed    Read word loaded into held_code every cycle
# ----------------------------------------------------------------------

/^    if (read_valid && (!held_valid || held_leaves)) begin$/{
i\
    held_code <= read_data;
}
/^      held_code     <= read_data;$/d
