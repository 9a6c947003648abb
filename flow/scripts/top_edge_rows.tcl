# Rows for the halo input buffers in the copy's edge gaps
# The 2 um between the die edge and tile 0 (and tile 11) has no rows, since the row
# halo of the tiles cuts them. Each halo input gets a short row of its own at its
# pin's height, with a tap at both ends, where top_post_gpl.tcl puts the port's
# buffer. The M5 straps at x 1.0 and 1.48 um (643.72 and 644.2 um in the east gap)
# cross every such row, so the followpin rails reach the mesh.
source $::env(FLOW_SCRIPTS)/clock_procs.tcl

set block [ord::get_db_block]
set tiles [egid_tiles $block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if { $tap_master == "NULL" } {
  utl::error FLW 980 "No master $::env(TAP_CELL_NAME)."
}
set die [$block getDieArea]
set west_box [[lindex $tiles 0] getBBox]
set east_box [[lindex $tiles end] getBBox]

# Four sites clear of the die edge and of the tile, on the core's site grid
set clearance [expr { 4 * $site_width }]
set gaps [dict create \
  west [list [expr { [$die xMin] + $clearance }] [expr { [$west_box xMin] - $clearance }]] \
  east [list [expr { [$east_box xMax] + $clearance }] [expr { [$die xMax] - $clearance }]]]

set made 0
dict for {side span} $gaps {
  lassign $span low high
  set low [expr { int(ceil(double($low) / $site_width)) * $site_width }]
  set high [expr { int(floor(double($high) / $site_width)) * $site_width }]
  set sites [expr { ($high - $low) / $site_width }]
  if { $sites < 12 } {
    utl::error FLW 981 "The $side edge gap holds $sites sites, too few for a tap, a buffer and a tap."
  }
  set taken {}
  foreach bterm [$block getBTerms] {
    if { ![string match ${side}_in_* [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    # The row that holds the pin's height, or the nearest free one within the tile row
    set index [expr { $y / $row_height }]
    set chosen {}
    foreach step {0 1 -1 2 -2 3 -3} {
      set candidate [expr { $index + $step }]
      set row_y [expr { $candidate * $row_height }]
      if { $candidate in $taken || $row_y < [$west_box yMin] || $row_y + $row_height > [$west_box yMax] } {
        continue
      }
      set chosen $candidate
      break
    }
    if { $chosen == {} } {
      utl::error FLW 982 "No free edge row near [$bterm getName]."
    }
    lappend taken $chosen
    set row_y [expr { $chosen * $row_height }]
    # The strips' rows alternate N and FS upwards from ROW_0 at one row height.
    set orient [expr { $chosen % 2 == 1 ? "R0" : "MX" }]
    odb::dbRow_create $block EDGE_ROW_${side}_$chosen $site $low $row_y $orient HORIZONTAL $sites $site_width
    foreach x [list $low [expr { $high - [$tap_master getWidth] }]] end {west east} {
      set tap [odb::dbInst_create $block $tap_master EDGE_TAP_${side}_${chosen}_$end]
      $tap setOrient $orient
      $tap setLocation $x $row_y
      $tap setPlacementStatus FIRM
    }
    incr made
  }
}
utl::info FLW 983 "Made $made edge rows for the halo input buffers."

# The floorplan's blockage over each edge gap leaves the new rows out
# Cells on rows under a placement blockage fail detailed placement's row check
# (DPL-0004 on the 348 cells of the edge rows in the first trial). The blockage is
# cut into the stretches between the rows, which keep the placer out as before.
set edge_rows {}
foreach row [$block getRows] {
  if { [string match EDGE_ROW_* [$row getName]] } {
    set box [$row getBBox]
    lappend edge_rows [list [$box yMin] [$box yMax]]
  }
}
set edge_rows [lsort -integer -index 0 $edge_rows]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] > [$west_box xMin] && [$box xMin] < [$east_box xMax] } {
    continue
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set top [$box yMax]
  odb::dbBlockage_destroy $blockage
  foreach span $edge_rows {
    lassign $span low high
    if { $high <= $y || $low >= $top } {
      continue
    }
    if { $low > $y } {
      odb::dbBlockage_create $block $x0 $y $x1 $low
    }
    set y $high
  }
  if { $y < $top } {
    odb::dbBlockage_create $block $x0 $y $x1 $top
  }
}
