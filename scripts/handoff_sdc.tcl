# ----------------------------------------------------------------------
# handoff_sdc.tcl    A mode's constraints written out for hand-off
# ----------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read as sign-off reads them: tree built, test pins held in each mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The port budgets count from a register near the mean clock arrival,
# which the project's constraints find with a helper script. The written
# file names that register, so it needs no helper.
write_sdc -digits 3 $::env(HANDOFF_OUT)
