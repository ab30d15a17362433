# ----------------------------------------------------------------------
# short_period.sed    Partition constraints at half the core period
# ----------------------------------------------------------------------

s/^set core_period 943$/set core_period 470/
