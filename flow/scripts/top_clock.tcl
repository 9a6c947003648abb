# The top's clock trunk, built before the tree builder runs
# clk_core enters at the middle of the north edge. A balanced trunk of buffers in the
# north strip reaches the twelve tile clock pins: the root, a repeater and a branch
# buffer on each half, a group buffer over tiles 1, 4, 7 and 10, and a tap buffer at
# each tile's pin. Each group buffer also drives, beside the three tile taps, a tap
# for the north-strip registers above each of its tiles and a driver down to the
# south strip, where a tap for each tile's south-strip registers sits under its pin.
# The tree builder then builds only the register taps' nets and the gated nets under
# them (clock_tree_synthesis -clk_nets), and leaves the trunk and the tile taps alone.
# clock_balance.tcl later delays each register tap so that its registers arrive with
# the tiles' registers.
source $::env(FLOW_SCRIPTS)/clock_wire.tcl
source $::env(FLOW_SCRIPTS)/clock_procs.tcl

# ORFS sources a hook inside a procedure: what trunk_buffer shares is global.
set block [ord::get_db_block]
set ::trunk_block $block
set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::trunk_cell $trunk_cell
if { $trunk_cell == "NULL" } {
  utl::error FLW 930 "No master $::env(CLOCK_TRUNK_CELL)."
}

# Tiles by index, and the strips' middle lines
set tiles [egid_tiles $block]
set tile_box [[lindex $tiles 0] getBBox]
set row_top [ord::dbu_to_microns [$tile_box yMax]]
set row_bottom [ord::dbu_to_microns [$tile_box yMin]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set pin_x {}
foreach tile $tiles {
  set box [[$tile findITerm clk_core] getBBox]
  lappend pin_x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# The strips' rows, each list ordered from the tile row outwards
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if { $y >= $row_top } {
    lappend north_rows [list $y $row]
  } elseif { $y < $row_bottom } {
    lappend south_rows [list $y $row]
  }
}
set ::trunk_rows [dict create \
  north [lmap entry [lsort -real -index 0 $north_rows] { lindex $entry 1 }] \
  south [lmap entry [lsort -real -decreasing -index 0 $south_rows] { lindex $entry 1 }]]

# The clock port's net and its loads
set root_net [$block findNet clk_core]
if { $root_net == "NULL" } {
  utl::error FLW 931 "No net clk_core."
}
set loads [$root_net getITerms]

# A trunk buffer at x in the strip row of the given index (counted from the strip's
# edge next to the tiles), snapped to the row's sites and fixed, so that legalization
# moves the strip's cells around it. Unfixed, the taps in the crowded middle of the
# north strip moved 50 um and lengthened their trunk nets (run top_grt_2).
proc trunk_buffer { name x strip row_index in_net } {
  set block $::trunk_block
  set trunk_cell $::trunk_cell
  set row [lindex [dict get $::trunk_rows $strip] $row_index]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set dbu_x [expr { $origin + round(([ord::microns_to_dbu $x] - $origin) / double($site)) * $site }]
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $dbu_x [$box yMin]
  $inst setPlacementStatus FIRM
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  foreach mterm [$trunk_cell getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    switch [$mterm getSigType] {
      POWER - GROUND { }
      default {
        if { [$mterm getIoType] == "INPUT" } {
          $iterm connect $in_net
        } elseif { [$mterm getIoType] == "OUTPUT" } {
          $iterm connect $out_net
        }
      }
    }
  }
  return $out_net
}

# Clock gates to the middle of their registers
# The tree builder moves each clock gate to the centre of its gated net's bounding
# box before it builds the tree. Run top_route_5 had placed u_status/u_rejected's
# segment-3 gate at x 204 um, beside its enable logic, and so on north tap 3; the tree
# builder then moved it to x 382 um, among its registers, and the tap-3 clock wire to
# it ran 170 um (161 ps of slew at SS on its clock pin; the sign-off's clock slew
# check failed at TT on 7 such pins). The gates are moved here first, so that each
# goes to the tap over its registers. Gates behind gates move in the second pass
# once their own gates have moved.
foreach pass {1 2} {
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if { $xs == {} } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box getDX]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box getDY]) / 2 }]
    if { abs($x - [$box xMin]) + abs($y - [$box yMin]) > [ord::microns_to_dbu 5.0] } {
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 938 "Clock gate pass $pass: $moved gates moved to the middle of their registers."
}
# The tree builder's own legalization follows it.

# Sort the loads: tile pins by index, registers and gates by the tile under or over them
set tile_pins {}
set north {}
set south {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set index [lsearch -exact $tiles $inst]
  if { $index >= 0 } {
    dict set tile_pins $index $iterm
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set index [nearest_tile $pin_x $x]
  if { $y > $row_top } {
    dict lappend north $index $iterm
  } else {
    dict lappend south $index $iterm
  }
}
if { [dict size $tile_pins] != 12 } {
  utl::error FLW 932 "clk_core reaches [dict size $tile_pins] tile pins, expected 12."
}
foreach iterm $loads {
  $iterm disconnect
}

# Trunk
# Rows of the north strip, from the tile row: tile taps in row 1, repeaters in row 4,
# the other trunk buffers in row 6,
# the south drivers in row 8, register taps in row 10.
set center [expr { ([lindex $pin_x 5] + [lindex $pin_x 6]) / 2 }]
set root_out [trunk_buffer clk_trunk_root $center north 6 $root_net]
set register_nets {}
foreach {side tile_range} {w {0 1 2 3 4 5} e {6 7 8 9 10 11}} {
  set half_x [expr { ([lindex $pin_x [lindex $tile_range 0]] + [lindex $pin_x [lindex $tile_range end]]) / 2 }]
  set repeat_net [trunk_buffer clk_trunk_repeat_$side [expr { ($center + $half_x) / 2 }] north 4 $root_out]
  set half_net [trunk_buffer clk_trunk_half_$side $half_x north 6 $repeat_net]
  foreach group [list [lrange $tile_range 0 2] [lrange $tile_range 3 5]] {
    set middle [lindex $group 1]
    set group_x [lindex $pin_x $middle]
    set group_net [trunk_buffer clk_trunk_group_$middle $group_x north 6 $half_net]
    set down_net [trunk_buffer clk_trunk_south_$middle $group_x north 8 $group_net]
    foreach index $group {
      set x [lindex $pin_x $index]
      set tile_net [trunk_buffer clk_tile_tap_$index $x north 1 $group_net]
      [dict get $tile_pins $index] connect $tile_net
      if { [dict exists $north $index] } {
        # A tap with many registers behind it, the control logic's gates among them,
        # builds a deeper tree than the tile's internal one. These lie in the middle
        # of the copy, and start on the root's net, two stages ahead of the group's
        # (run top_cts_2: 42 ps late on the group's net).
        set source_net $group_net
        if { [tap_sink_count [dict get $north $index]] > $::env(CLOCK_EARLY_TAP_SINKS) } {
          set source_net $root_out
        }
        set tap_net [trunk_buffer clk_north_tap_$index $x north 10 $source_net]
        foreach iterm [dict get $north $index] {
          $iterm connect $tap_net
        }
        lappend register_nets $tap_net
      }
      if { [dict exists $south $index] } {
        set tap_net [trunk_buffer clk_south_tap_$index $x south 3 $down_net]
        foreach iterm [dict get $south $index] {
          $iterm connect $tap_net
        }
        lappend register_nets $tap_net
      }
    }
  }
}

# The trunk's nets at double spacing on M6 and M7. On the global routes of run
# top_grt_3 they zigzagged through the crowded north strip on M4 to M6 before
# dropping onto M6 over the tiles, and the tile pins arrived 130 to 190 ps later
# than estimated; with a rule of their own they arrived 50 ps apart (run top_grt_4).
# Doubled on every layer, the trunk held up detailed routing with rectangle and
# spacing violations on M2 to M5 (run top_route_1: 263 left after 10 passes), so
# the lower layers keep the default rule. The width stays at the minimum: the
# deck forbids an M6 or M7 wire whose width is an even multiple of the minimum
# (M6.W.3, M7.W.3), and the double width of run top_route_2 left 615 markers.
create_ndr -name egid_trunk \
  -spacing {M2 *1 M3 *1 M4 *1 M5 *1 M6 *2 M7 *2} \
  -width {M2 *1 M3 *1 M4 *1 M5 *1 M6 *1 M7 *1}
foreach net [$block getNets] {
  if { [string match clk_trunk_*_net [$net getName]] } {
    $net setNonDefaultRule [$block findNonDefaultRule egid_trunk]
  }
}

# The nets that the tree builder builds: the register taps, pclk, and every net
# behind a clock gate under them
set clock_nets [concat $register_nets [list [$block findNet pclk]]]
set clock_nets [concat $clock_nets [gated_nets $clock_nets]]
set names [lmap net $clock_nets { $net getName }]
utl::info FLW 933 "Trunk to 12 tile pins; [llength $register_nets] register taps; [llength $names] nets for the tree builder."
# The tree builder splits -clk_nets on spaces, so the names go as one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]
