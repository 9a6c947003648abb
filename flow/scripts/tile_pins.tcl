# Tile pins by edge, in data flow order
source $::env(FLOW_SCRIPTS)/pin_procs.tcl
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# West and east edges on M4
# Every west pin shares its y with its east partner: west_out_X faces east_in_X of the
# western neighbor, and west_in_X faces east_out_X.
set west_pins {}
set east_pins {}
foreach group {xtal mask sat tower} {
  foreach west_out [port_bits west_out_$group] east_in [port_bits east_in_$group] \
    west_in [port_bits west_in_$group] east_out [port_bits east_out_$group] {
    lappend west_pins $west_out $west_in
    lappend east_pins $east_in $east_out
  }
}
foreach chain_in [concat [port_bits chain_in_data] [port_bits chain_in_valid]] \
  chain_out [concat [port_bits chain_out_data] [port_bits chain_out_valid]] {
  lappend west_pins $chain_in
  lappend east_pins $chain_out
}
if { [llength $west_pins] != [llength $east_pins] } {
  utl::error FLW 903 "West and east halo ports differ in width."
}

set edge_margin 1.0
set side_tracks [track_positions M4 y $edge_margin [expr { $height - $edge_margin }]]
spread_pins $west_pins $side_tracks west M4
spread_pins $east_pins $side_tracks east M4

# M5 tracks clear of the power straps
proc clear_of_straps { x } {
  set clearance 0.12
  set pitch $::env(POWER_STRAP_PITCH)
  set width $::env(POWER_STRAP_WIDTH)
  set first_edge [expr { [power_strap_offset] - $width / 2 }]
  set pair_start [expr { $first_edge + floor(($x - $first_edge + $clearance) / $pitch) * $pitch }]
  set pair_end [expr { $pair_start + 2 * $width + $::env(POWER_STRAP_SPACING) }]
  return [expr { $x <= $pair_start - $clearance || $x >= $pair_end + $clearance }]
}

set clock_x [lindex [track_positions M5 x [expr { $width / 2 - 0.024 }] [expr { $width / 2 + 0.024 }]] 0]
if { ![clear_of_straps $clock_x] } {
  utl::error FLW 905 "The middle of the north edge lies under a power strap."
}
set edge_tracks {}
foreach x [track_positions M5 x $edge_margin [expr { $width - $edge_margin }]] {
  if { [clear_of_straps $x] && abs($x - $clock_x) >= 0.2 } {
    lappend edge_tracks $x
  }
}

# North edge on M5
place_edge_pin clk_core north M5 $clock_x

set north_pins [concat \
  [port_bits scan_in] \
  [port_bits tile_index] \
  [port_bits rst_core_n] \
  [port_bits scan_en] \
  [port_bits cfg_load] \
  [port_bits cfg_seed_thr] \
  [port_bits cfg_shape_k] \
  [port_bits cfg_match_deta] \
  [port_bits cfg_match_dphi] \
  [port_bits cfg_cone_deta] \
  [port_bits cfg_cone_dphi] \
  [port_bits cfg_trk_qual] \
  [port_bits cfg_trk_iso] \
  [port_bits cfg_tower_iso] \
  [port_bits rho_value] \
  [port_bits tower_out_valid] \
  [port_bits tower_out_data] \
  [port_bits scan_out]]
spread_pins $north_pins $edge_tracks north M5

# South edge on M5
# The feed's columns run west to east as in phi, and the track port takes the east end.
set south_pins [concat \
  [port_bits xtal_data] \
  [port_bits xtal_valid] \
  [port_bits xtal_start] \
  [port_bits trk_write] \
  [port_bits trk_bank] \
  [port_bits trk_clear] \
  [port_bits trk_slot] \
  [port_bits trk_data]]
spread_pins $south_pins $edge_tracks south M5

# Every port placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 904 "Ports without a place: $unplaced"
}
