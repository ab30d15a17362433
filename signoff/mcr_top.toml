# ----------------------------------------------------------------------
# mcr_top.toml    Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/mcr_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/mcr_top/synth/mcr_top.v"
def   = "build/mcr_top/final.def"
gds   = "build/mcr_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_top_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "mcr_part"
lef  = "build/mcr_part/abstract/mcr_part.lef"
gds  = "build/mcr_part/final.gds"
lib  = { slow = "build/mcr_part/abstract/mcr_part_slow.lib", typical = "build/mcr_part/abstract/mcr_part_typical.lib", fast = "build/mcr_part/abstract/mcr_part_fast.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.*"]
reason = "request, acknowledge and core reset between ring_clk and clk"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload,ring_ns=10"
