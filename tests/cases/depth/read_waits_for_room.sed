# ----------------------------------------------------------------------
# read_waits_for_room.sed    Queue read ignores the current pop
# ----------------------------------------------------------------------

s/assign read_enable = (readable_now != '0) \&\& (committed_room || pop);/assign read_enable = (readable_now != '0) \&\& committed_room;/
