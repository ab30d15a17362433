# ----------------------------------------------------------------------
# own.mk    Simulator of the own sign-off scripts
# ----------------------------------------------------------------------

# Poppy, four-state, on layout netlists with the kit's cell models
NETLIST_SIM := tools/netlist_sim.sh

export NETLIST_SIM
