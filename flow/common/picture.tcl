# ----------------------------------------------------------------------
# picture.tcl    Layout picture from a DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply straps would hide the placement
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
