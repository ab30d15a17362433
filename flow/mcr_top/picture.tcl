# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a checkpoint
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $table_lef
read_lef $part_lef
read_def $build/$stage.def

# Cells, macros and the M7 straps, without rows, tracks and the mesh
set options {}
foreach {control value} {
  Layers/* false  Layers/M7 true  Tracks/* false
  Nets/Power false  Nets/Ground false  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $build/$stage.png
