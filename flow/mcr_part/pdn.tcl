# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the partition
# ----------------------------------------------------------------------
#
# The partition's grid ends on M6, whose straps are its supply pins. The
# top level lands its M7 straps on them.

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps every 5.4 um on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------

# The macro's supply straps run on M4 across its width. M5 straps over
# each macro join them to the M6 straps above.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
