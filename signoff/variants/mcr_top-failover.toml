# ----------------------------------------------------------------------
# mcr_top-failover.toml    Top level with the failover partition
# ----------------------------------------------------------------------

[vars]
suffix     = "-failover"
top_design = "designs/mcr_top-failover.json"
top_build  = "build/mcr_top-failover"
part_build = "build/mcr_part-failover"
part_views = "build/mcr_part-failover/abstract"

# The failover runs of the patched bench, beyond the base's twelve
[[extra_bench]]
top      = "mcr_tb"
files    = ["build/tb-rev2/model/mcr_model.sv", "build/tb-rev2/tb/mcr_tb.sv"]
plusargs = ["+test=failover +ring_ns=2", "+test=failover +ring_ns=10 +seed=2",
            "+test=backups +ring_ns=2", "+test=refusal_reset +ring_ns=2",
            "+test=refusal_reset +ring_ns=10 +step=2"]
