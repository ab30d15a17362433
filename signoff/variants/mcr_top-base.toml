# ----------------------------------------------------------------------
# mcr_top-base.toml    Top level with the base partition
# ----------------------------------------------------------------------

[vars]
suffix     = ""
top_design = "design.json"
top_build  = "build/mcr_top"
part_build = "build/mcr_part"
part_views = "build/mcr_part/abstract"
