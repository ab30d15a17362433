# ----------------------------------------------------------------------
# pdn.tcl    Supply grid M7 to M9 over the partitions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_checkpoint 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails come up to M7 in one stack, so the spine and the port strips
# need no M5 or M6 straps that would cross the partitions' copy pins.
# M8 and M9 carry no signals, so their straps repeat every 10.8 um, since
# the kit caps their width at 2 um. At 21.6 um the VSS edge beyond the last
# bump column missed the top's drop share.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.70
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 5.40
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 5.40

# V6 and V8 cuts need more than the default array pitch (deck spacing)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# A partition brings its own straps up to M6 as pins; the top's M7
# straps cross them
define_pdn_grid -macro -cells mcr_part -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------

# The macros' supply runs on M4 across their width, so the M7 straps
# drop onto it in one stack where they cross
define_pdn_grid -macro -cells fakeram7_2048x39 -name table -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M7} -cut_pitch 0.078

pdngen

save_checkpoint 3_pdn
