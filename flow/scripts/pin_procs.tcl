# Floorplan queries shared by the pin and grid scripts
# ORFS sources hooks inside a procedure, so the block is shared as a global.
global pin_block
set pin_block [ord::get_db_block]

# Centre line of the first M5 strap
# The strap pairs are symmetric about the middle of the tile, so that clk_core lies
# between two pairs, and keep at least 1 um from the west and east edges.
proc power_strap_offset { } {
  global pin_block
  set width [ord::dbu_to_microns [[$pin_block getDieArea] dx]]
  set pitch $::env(POWER_STRAP_PITCH)
  set strap $::env(POWER_STRAP_WIDTH)
  set middle_offset [expr { $width / 2 + $pitch / 2 - ($strap + $::env(POWER_STRAP_SPACING)) / 2 }]
  return [expr { $middle_offset - floor(($middle_offset - $strap / 2 - 1.0) / $pitch) * $pitch }]
}

# Bits of a port in ascending index order, or the port itself when it is scalar
proc port_bits { name } {
  global pin_block
  if { [$pin_block findBTerm $name] != "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach bterm [$pin_block getBTerms] {
    if { [regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name } {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if { $bits == {} } {
    utl::error FLW 901 "Port $name not found in [$pin_block getName]."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Track positions of a layer in um, in one direction
proc track_positions { layer_name direction low high } {
  global pin_block
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$pin_block findTrackGrid $layer]
  set positions [expr { $direction eq "x" ? [$grid getGridX] : [$grid getGridY] }]
  set microns [lmap position $positions { ord::dbu_to_microns $position }]
  return [positions_within $microns $low $high]
}

# Positions between two bounds
proc positions_within { positions low high } {
  set result {}
  foreach position $positions {
    if { $position >= $low && $position <= $high } {
      lappend result $position
    }
  }
  return $result
}

# One pin on an edge, at a position along it in um
proc place_edge_pin { pin edge layer position } {
  global pin_block
  set die [$pin_block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set length 0.3
  set pin_width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  switch $edge {
    west { set location [list 0 $position]; set size [list $length $pin_width] }
    east { set location [list $width $position]; set size [list $length $pin_width] }
    south { set location [list $position 0]; set size [list $pin_width $length] }
    north { set location [list $position $height]; set size [list $pin_width $length] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# An ordered list of pins spread evenly over the free positions of one edge
proc spread_pins { pins positions edge layer } {
  set count [llength $pins]
  set free [llength $positions]
  if { $free < $count } {
    utl::error FLW 902 "$count pins on the $edge edge, but only $free free tracks on $layer."
  }
  for { set i 0 } { $i < $count } { incr i } {
    set position [lindex $positions [expr { int(($i + 0.5) * $free / $count) }]]
    place_edge_pin [lindex $pins $i] $edge $layer $position
  }
}
