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
