# ----------------------------------------------------------------------
# sim.mk    Simulator of the own checks
# ----------------------------------------------------------------------

# Poppy, four-state, through a wrapper that takes the file list, the
# top, the seed and an optional random start (-r MODULE:SEED)
CHECK_SIM := tools/sim_run.sh

export CHECK_SIM
