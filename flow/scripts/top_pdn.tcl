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
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Strip rails, strip straps and the M8 and M9 mesh
# pdngen places the centre line of the first strap at the offset.
# Twenty-one M8 pairs run from the south strip to the north strip across the tiles.
# M8 carries the current sideways from the bump columns (every second tile for each
# rail) to the straps between them: eleven pairs left 3.38% of drop over tile 11 (run
# top_route_3). The first pair starts 0.1 um above the die's south edge, so that its
# VSS strap still overlaps the south strip's M5 straps, and the last ends 0.1 um
# below its north edge. Straps with edges over 1 um long keep 1 um apart (M8.S.8).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.264 -pitch 6.24 -offset 1.0
set m8_pairs 21
set m8_offset 0.9
set m8_pitch [expr { ($die_top - 0.1 - 0.8 - 2.6 - $m8_offset) / ($m8_pairs - 1) }]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# M9 follows the assumed bumps at the tile pitch: two VDD straps over the middle of
# each tile and two VSS straps over each channel, 6 um apart and at the deck's widest
# (2 um, M9.W.5), so that a bump's pad lands on both. Straps 3 um apart were left out
# by pdngen in run top_route_4, without a message.
foreach shift {-4.5 1.5} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr { $tile_pitch / 2 - 2.0 }] \
    -pitch $tile_pitch -offset [expr { $tile_middle + $shift }] -starts_with POWER \
    -extend_to_boundary
}

# Strip vias
# Stacked vias from M5 to M8 pass V6, whose default arrays break its spacing rule.
# M6 may be at most 640 nm tall (M6.W.2), and a stack's M6 landing is as tall as
# its via arrays: eight rows make it 600 nm, where arrays across the whole strap gave
# 519 markers in run top_route_3.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The mesh drops onto each tile's M5 straps, which are its supply pins.
define_pdn_grid -name tiles -macro -cells egid_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
