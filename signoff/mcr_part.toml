# ----------------------------------------------------------------------
# mcr_part.toml    Sign-off configuration of the partition
# ----------------------------------------------------------------------

include  = ["signoff/mcr_part.limits.toml", "signoff/variants/mcr_part-$variant.toml"]
name     = "mcr_part$suffix"
design   = "designs/mcr_part$suffix.json"
patience = 3

# The base revision by default; -D variant=failover takes the failover
# revision's build and design, named in its variant file
[vars]
variant = "base"

[files]
synth = "$part_build/synth/mcr_part.v"
def   = "$part_build/final.def"
gds   = "$part_build/final.gds"

# ----------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------

# Both revisions keep the base floorplan's outline, pins, queue macros
# and taps
[frozen]
start = "build/mcr_part/1_floorplan_fixed.def"
keep  = ["pins", "pin_order", "outline", "placement"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcr_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_part_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived from the top level's
# ----------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "status_full*"
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "copy_*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports while shifting, at the scan clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The partition is tested in the top's bench, which holds the table macros
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchroniser to bypass; the pin keeps its test interface equal to the top's"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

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

[[crossing]]
scheme = "reset"
from   = ["part_rst_n"]
reason = "the core reset is synchronised into ring_clk, so that the ring side answers an access with the error flag"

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
