# ----------------------------------------------------------------------
# no_copy_valid_reset.sed    Copy outputs without reset
# ----------------------------------------------------------------------

s/      place_valid <= '0;/      place_valid <= place_next;/
