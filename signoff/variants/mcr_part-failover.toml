# ----------------------------------------------------------------------
# mcr_part-failover.toml    Failover revision of the partition
# ----------------------------------------------------------------------

[vars]
suffix     = "-failover"
part_build = "build/mcr_part-failover"
