# Halo input buffers in the copy's edge rows
# Global placement puts a buffer on every port, and a halo input's buffer can only sit
# in a strip, up to 80 um from its pin, which cost about 70 ps (run top_cts_2) against
# the 30 ps that the copy edge leaves. Each one moves instead to the edge row that
# top_edge_rows.tcl made at its pin's height, between the pin and the tile, and stays
# there.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(HALO_BUFFER_CELL)]
if { $buffer_master == "NULL" } {
  utl::error FLW 984 "No master $::env(HALO_BUFFER_CELL)."
}
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

set rows {west {} east {}}
foreach row [$block getRows] {
  if { [regexp {^EDGE_ROW_(west|east)_} [$row getName] -> side] } {
    dict lappend rows $side $row
  }
}

# The port buffer of each halo input
proc halo_buffer { bterm } {
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != 1 } {
    utl::error FLW 985 "[$bterm getName] drives [llength $buffers] buffers, expected one."
  }
  return [lindex $buffers 0]
}

set halo_inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(west|east)_in_} [$bterm getName]] } {
    lappend halo_inputs $bterm
  }
}

# Timing-driven global placement may have put repeaters behind a buffer where it
# stood in a strip (place5776, a BUFx12f in the south strip, in the first run of
# these rows). They go first, in one call: after the odb edits below the resizer
# stops with EST-0104.
set repeaters {}
foreach bterm $halo_inputs {
  set net [[[halo_buffer $bterm] findITerm Y] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 990 "[$net getName] behind [$bterm getName]'s buffer has [llength $loads] loads."
    }
    set load [[lindex $loads 0] getInst]
    if { [[$load getMaster] isBlock] } {
      break
    }
    if { ![string match BUF* [[$load getMaster] getName]] } {
      utl::error FLW 991 "[$bterm getName] reaches its tile through [$load getName]."
    }
    lappend repeaters [$load getName]
    set net [[$load findITerm Y] getNet]
  }
}
if { $repeaters != {} } {
  remove_buffers {*}$repeaters
}
utl::info FLW 992 "Removed [llength $repeaters] repeaters behind halo input buffers."

set moved 0
set halo_buffers {}
foreach bterm $halo_inputs {
  regexp {^(west|east)_} [$bterm getName] -> side
  set buffer [halo_buffer $bterm]

  # Nearest free edge row on the pin's side
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best {}
  foreach row [dict get $rows $side] {
    set distance [expr { abs([lindex [$row getOrigin] 1] - $y) }]
    if { $best == {} || $distance < [lindex $best 1] } {
      set best [list $row $distance]
    }
  }
  if { $best == {} } {
    utl::error FLW 986 "No free edge row for [$bterm getName]."
  }
  set row [lindex $best 0]
  dict set rows $side [lsearch -all -inline -not -exact [dict get $rows $side] $row]

  $buffer swapMaster $buffer_master
  $buffer setOrient [$row getOrient]
  lassign [$row getOrigin] x row_y
  $buffer setLocation [expr { $x + $tap_width }] $row_y
  $buffer setPlacementStatus FIRM
  lappend halo_buffers [$buffer getName]
  incr moved
}
if { $moved == 0 } {
  utl::error FLW 950 "No buffer on a halo input port."
}
# The new master's supply pins join the rails' nets before the buffers become
# dont_touch, which global_connect skips (ODB-0383): run top_route_10 left their 232
# supply pins on no net (sign-off grid and IR).
global_connect
foreach name $halo_buffers {
  set_dont_touch [get_cells $name]
}
utl::info FLW 951 "Moved $moved halo input buffers to the edge rows."

# Other cells out of the edge gaps
# Global placement also fills the edge rows, with the halo outputs' buffers among
# them, and detailed placement can't take them the 80 um back to a strip (DPL-0036
# in the first trial of these rows). Each goes to the nearer strip at its own x.
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set tiles [egid_tiles $block]
set west_edge [[[lindex $tiles 0] getBBox] xMin]
set east_edge [[[lindex $tiles end] getBBox] xMax]
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set evicted 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { ($x > $west_edge && $x < $east_edge) || $y < $tile_bottom || $y > $tile_top } {
    continue
  }
  if { $y - $tile_bottom < $tile_top - $y } {
    set target [expr { $tile_bottom - 4 * $row_height }]
  } else {
    set target [expr { $tile_top + 4 * $row_height }]
  }
  $inst setLocation [expr { min(max($x, $west_edge + 8000), $east_edge - 8000) }] $target
  incr evicted
}
utl::info FLW 989 "Moved $evicted other cells from the edge gaps to the strips."
