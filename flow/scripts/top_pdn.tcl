# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails, strip straps and the M8 and M9 mesh
# One M8 pair lies over each strip, and nine more cross the tiles at 14.85 um. The M9
# straps follow the assumed bumps: VDD over the middle of each tile, VSS over each channel.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.264 -pitch 6.24 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.5 -pitch 14.85 -offset 0.03
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.36 -pitch 49.92 -offset 24.176 \
  -extend_to_boundary

# Strip vias
# Stacked vias from M5 to M8 pass V6, whose default arrays break its spacing rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The mesh drops onto each tile's M5 straps, which are its supply pins.
define_pdn_grid -name tiles -macro -cells egid_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078
