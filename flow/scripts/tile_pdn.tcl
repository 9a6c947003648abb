source $::env(FLOW_SCRIPTS)/pin_procs.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the tile's supply pins. The top drops onto them from its M8 mesh, and
# the north and south signal pins keep clear of them.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(POWER_STRAP_WIDTH) \
  -spacing $::env(POWER_STRAP_SPACING) -pitch $::env(POWER_STRAP_PITCH) \
  -offset [power_strap_offset] -extend_to_boundary

# Vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
