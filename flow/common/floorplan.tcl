# ----------------------------------------------------------------------
# floorplan.tcl    Outline, rows, macros, pins and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------

source $level_dir/macros.tcl
source $level_dir/pins.tcl

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/1_floorplan.odb
