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

# The failover runs of the patched bench, beyond the base's twelve. The
# partition's bench takes the rest of the RTL with it, as its main bench does.
[[extra_bench]]
top      = "mcr_tb"
files    = [
  "build/rev2/rtl/mcr_arbiter.sv",
  "build/rev2/rtl/mcr_ingress.sv",
  "build/rev2/rtl/mcr_merge.sv",
  "build/rev2/rtl/mcr_reset_sync.sv",
  "build/rev2/rtl/mcr_secded39_decode.sv",
  "build/rev2/rtl/mcr_secded39_encode.sv",
  "build/rev2/rtl/mcr_secded64_encode.sv",
  "build/rev2/rtl/mcr_table.sv",
  "build/rev2/rtl/mcr_table_ram.sv",
  "build/rev2/rtl/mcr_top.sv",
  "build/rev2/rtl/mcr_top_regs.sv",
  "build/tb-rev2/model/mcr_model.sv",
  "build/tb-rev2/tb/mcr_tb.sv",
]
plusargs = ["+test=failover +ring_ns=2", "+test=failover +ring_ns=10 +seed=2",
            "+test=backups +ring_ns=2", "+test=refusal_reset +ring_ns=2",
            "+test=refusal_reset +ring_ns=10 +step=2"]
