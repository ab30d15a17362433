# ----------------------------------------------------------------------
# mcr_part-failover.toml    Failover revision of the partition
# ----------------------------------------------------------------------

[vars]
suffix     = "-failover"
part_build = "build/mcr_part-failover"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The ring node keeps refusals only in this revision
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_refused"]
reason = "refusal flag written with the read data at the done pulse and held until the next request, taken on the synchronised acknowledge"

# The failover runs of the patched bench, beyond the base's twelve
[[extra_bench]]
top      = "mcr_tb"
files    = ["build/tb-rev2/model/mcr_model.sv", "build/tb-rev2/tb/mcr_tb.sv"]
plusargs = ["+test=failover +ring_ns=2", "+test=failover +ring_ns=10 +seed=2"]
