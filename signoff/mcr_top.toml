# ----------------------------------------------------------------------
# mcr_top.toml    Sign-off configuration of the top level
# ----------------------------------------------------------------------

include  = ["signoff/mcr_top.limits.toml", "signoff/variants/mcr_top-$variant.toml"]
name     = "mcr_top$suffix"
design   = "$top_design"
patience = 3

# The base revision by default; -D variant=failover takes the base top
# against the failover partition, as its variant file names
[vars]
variant = "base"

[files]
synth = "build/mcr_top/synth/mcr_top.v"
def   = "$top_build/final.def"
gds   = "$top_build/final.gds"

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports in the functional mode, and every port while shifting
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The partition's views; CI points part_views at views of the placed
# partition for its early run
[[macro]]
name = "mcr_part"
lef  = "$part_views/mcr_part.lef"
gds  = "$part_build/final.gds"
lib  = { slow = "$part_views/mcr_part_slow.lib", typical = "$part_views/mcr_part_typical.lib", fast = "$part_views/mcr_part_fast.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous core reset pin, asserted at once and released after two clk edges"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "asynchronous ring reset pin, asserted at once and released after two ring_clk edges"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["node_ring_rst_n", "part_ring_rst_n", "ring_out_rst_n"]
reason = "the synchroniser's test-mode bypass, held off by test_mode in the functional mode; these registers take the synchronised reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset is synchronised into ring_clk, so that the ring side answers an access with the error flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request", "u_ring_node.core_ack"]
reason = "four-phase request and acknowledge of a ring access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "access fields held from the request until the acknowledge, taken on the synchronised request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_rdata"]
reason = "read data held from the done pulse until the next request, taken on the synchronised acknowledge"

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
