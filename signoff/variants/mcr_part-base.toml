# ----------------------------------------------------------------------
# mcr_part-base.toml    Base revision of the partition
# ----------------------------------------------------------------------

[vars]
suffix     = ""
part_build = "build/mcr_part"
