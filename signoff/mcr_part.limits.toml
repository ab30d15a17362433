# ----------------------------------------------------------------------
# mcr_part.limits.toml    Sign-off limits of the partition
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000                       # twice the 25,000-cell estimate

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943              # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

# The partition's share of the 3% static drop; the top level has 2.0%.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 290.628 x 54.810 um, set by the frozen netlist at 50% utilisation; both
# revisions keep it.
[[goal]]
figure = "die_area_um2"
min    = 15929
max    = 15930
