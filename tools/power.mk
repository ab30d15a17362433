# ----------------------------------------------------------------------
# power.mk    Simulator of the idle power check
# ----------------------------------------------------------------------

# Poppy's Verilator front end, two-state from a random start, on the
# whole block's layout netlists
POWER_SIM := tools/power_sim.sh

export POWER_SIM
