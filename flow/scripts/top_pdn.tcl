# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tile row and strips
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "egid_tile" } {
    lappend tiles [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set tiles [lmap entry [lsort -real -index 0 $tiles] { lindex $entry 1 }]
set first_box [[lindex $tiles 0] getBBox]
set tile_pitch [ord::dbu_to_microns [expr { [[[lindex $tiles 1] getBBox] xMin] - [$first_box xMin] }]]
set tile_middle [ord::dbu_to_microns [expr { ([$first_box xMin] + [$first_box xMax]) / 2 }]]
set south_top 0
set north_bottom [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [$first_box yMin] } {
    set south_top [expr { max($south_top, [ord::dbu_to_microns [$box yMax]]) }]
  } else {
    set north_bottom [expr { min($north_bottom, [ord::dbu_to_microns [$box yMin]]) }]
  }
}
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Strip rails, strip straps and the M8 and M9 mesh
# pdngen places the centre line of the first strap at the offset.
# One M8 pair lies over each strip and nine more cross the tiles. The M9 straps follow the
# assumed bumps at the tile pitch: VDD over the middle of each tile, VSS over each channel.
set south_middle [expr { $south_top / 2 }]
set north_middle [expr { ($north_bottom + $die_top) / 2 }]
set m8_pitch [expr { ($north_middle - $south_middle) / 10 }]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.264 -pitch 6.24 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.5 -pitch $m8_pitch \
  -offset [expr { $south_middle - 0.65 }]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr { $tile_pitch / 2 - 1.6 }] \
  -pitch $tile_pitch -offset $tile_middle -starts_with POWER -extend_to_boundary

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
