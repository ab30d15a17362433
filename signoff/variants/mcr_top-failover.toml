# ----------------------------------------------------------------------
# mcr_top-failover.toml    Top level with the failover partition
# ----------------------------------------------------------------------

[vars]
suffix     = "-failover"
top_design = "designs/mcr_top-failover.json"
top_build  = "build/mcr_top-failover"
part_build = "build/mcr_part-failover"
part_views = "build/mcr_part-failover/abstract"
