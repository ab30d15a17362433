# ----------------------------------------------------------------------
# mcr_top.limits.toml    Sign-off limits of the top level
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 24000                       # twice the 12,000-cell estimate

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
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "ing*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "copy_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

# The top level's share of the 3% static drop; each partition has 1.0%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 2.5

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Cells accepted, and the fewest copies sent on any link, in 1,000
# consecutive cycles of the workload's sustained window.
[[goal]]
figure = "bench_cells_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_link_copies_per_kcycle"
min    = 1000

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 595.728 x 297.810 um, from the four partitions' outline, the spine and
# the channels; both revisions keep it.
[[goal]]
figure = "die_area_um2"
min    = 177413
max    = 177414
