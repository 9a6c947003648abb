# One round of the closing ECO on the routed top
# The last slew, setup and hold misses are mended on the routed database in steps
# that change as little as they can, timed after each step: drivers of slow nets are
# sized in place first, buffers go only where sizing can't reach (a tile output pin,
# a driver already at its largest size), setup is mended by sizing alone, and hold
# by the delay buffers of hold_fix.tcl. Unchanged cells stay where they are, and
# only the nets whose pins changed, with those of a resized cell's neighbors in its
# row, are routed again. make runs one session a round (ECO_ROUND 1, 2, ...) on the
# database that the round before wrote, each timed on parasitics extracted from its
# own routes at both corners, until the margins below are met, a round gains
# nothing or the rounds run out. The last line of eco_margins.txt then says
# "margins met" or "margins short", and make top-eco fails on the second.
# Clock leaves that the routes made late or slow are mended first (clock_leaves.tcl);
# their count is one of the margins.
# The earlier form of this stage (run top_eco_3) repaired the whole top in one
# session, routed again every net within half a micron of a changed cell (1,103
# nets in the north strip) and lost 273 ps of setup on the settings broadcast.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl

# Margins on the flow's extraction. Sign-off extracts the routes again with its
# own via resistances: on the tile it read setup 6.7 ps below the flow's figure
# (tile_clean_a), so setup keeps the tile's margin.
set hold_target 5.0
set setup_target 8.0
set edit_rounds 3
set eco_round $::env(ECO_ROUND)
set spef $::env(RESULTS_DIR)/6_final.spef
set log_file $::env(RESULTS_DIR)/eco_margins.txt

# Both corners read the extracted file (read once, the fast corner kept the
# estimate). The SDC comes after it, because it picks the port budgets' reference
# register by the clock arrivals that it finds: with no parasitics read it took
# one 11 ps later than sign-off's at FF, so that the rounds of run closure_1 read
# hold +8.2 ps at xtal_valid where sign-off read -1.0 ps. The SPEF is read again
# after the SDC, since nets already reduced don't see its set_load.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
proc eco_figures { step } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set leaves [dict size [clock_leaf_edits]]
  utl::info FLW 973 [format "%s: setup %.1f ps, hold %.1f ps, slew and capacitance %d pins, clock leaves %d" \
    $step $setup $hold $electrical $leaves]
  return [list $setup $hold $electrical $leaves]
}

lassign [eco_figures "round $eco_round, before"] setup hold electrical leaves
report_check_types -max_slew -max_capacitance -violators

# Figures before this round, and the verdict once the rounds end
set previous {}
if { $eco_round == 1 } {
  set log [open $log_file w]
  puts $log [format "targets: setup at least %.1f ps, hold at least %.1f ps, no slew or capacitance miss, no clock leaf to mend" \
    $setup_target $hold_target]
} else {
  set log [open $log_file r]
  foreach line [split [read $log] "\n"] {
    # A round tried again after DRT-1231 finds its own line, which does not count.
    if { [regexp {^before round (\d+): setup (\S+) ps, hold (\S+) ps, slew and capacitance (\d+) pins, clock leaves (\d+)$} \
          $line -> round last_setup last_hold last_electrical last_leaves] && $round < $eco_round } {
      set previous [list $last_setup $last_hold $last_electrical $last_leaves]
    }
  }
  close $log
  set log [open $log_file a]
}
puts $log [format "before round %d: setup %.1f ps, hold %.1f ps, slew and capacitance %d pins, clock leaves %d" \
  $eco_round $setup $hold $electrical $leaves]

set met [expr { $setup >= $setup_target && $hold >= $hold_target && $electrical == 0 && $leaves == 0 }]
set gained 1
if { $previous != {} } {
  lassign $previous last_setup last_hold last_electrical last_leaves
  set gained [expr { $hold >= $last_hold + 0.5 || $setup >= $last_setup + 0.5 || $electrical < $last_electrical
                     || $leaves < $last_leaves }]
}
if { $met || !$gained || $eco_round > $edit_rounds } {
  puts $log [expr { $met ? "margins met" : "margins short" }]
  close $log
  exit
}
close $log

# Each net's pins, with each cell's master and place, before the edits
set block [ord::get_db_block]
set ::block $block
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_nets [$net getName] [net_signature $net]
  }
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Step 0: clock leaves. A balance pad on a late leaf is taken out, and a slow leaf's
# driver is sized up to the tree's buffer, before the data paths are timed again.
set mended [mend_clock_leaves [clock_leaf_edits]]
utl::info FLW 967 "Step 0: $mended clock leaves mended."
eco_figures "after clock leaves"

# Step 1: slow nets, their drivers sized up in place. A master's larger sizes are
# the masters of the same function and threshold flavor with more drive, among the
# cells that the flow may use.
set ::dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend ::dont_use $pattern
}
proc usable_master { name } {
  foreach pattern $::dont_use {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}
proc drive_of { name } {
  if { [regexp {^(.+?)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> function point digits strong flavor] } {
    set drive [expr { $point == "p" ? "0.$digits" : $digits }]
    return [list $function $flavor [expr { $drive + ($strong == "f" ? 0.5 : 0) }]]
  }
  return {}
}
set ::sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set parsed [drive_of $name]
    if { $parsed != {} && [usable_master $name] } {
      lassign $parsed function flavor drive
      dict lappend ::sizes "$function $flavor" [list $drive $name]
    }
  }
}
proc next_size { name } {
  set parsed [drive_of $name]
  if { $parsed == {} } {
    return ""
  }
  lassign $parsed function flavor drive
  if { ![dict exists $::sizes "$function $flavor"] } {
    return ""
  }
  foreach entry [lsort -real -index 0 [dict get $::sizes "$function $flavor"]] {
    lassign $entry size master
    if { $size > $drive } {
      return $master
    }
  }
  return ""
}

# Each pin over the Liberty's slew or capacitance limit, as report_check_types
# lists it, leads to its net's driver. A line of the report that names no pin
# stops the script rather than being skipped.
proc slow_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      utl::error FLW 975 "No pin or port named $name in the check report."
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
    }
  }
  return $drivers
}

set resized 0
set unreached {}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set drivers [slow_drivers]
  if { [dict size $drivers] == 0 } {
    break
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if { $bigger == "" || [$inst isBlock] || [$inst getPlacementStatus] == "FIRM" || [$inst isDoNotTouch] } {
      dict set unreached $name [dict get $drivers $name]
      continue
    }
    replace_cell [get_cells $name] $bigger
    incr resized
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}
utl::info FLW 974 "Step 1: $resized drivers sized up, [dict size $unreached] left to buffering."
eco_figures "after sizing"

# Step 2: a buffer beside each driver that sizing can't reach (a tile output pin,
# a driver at its largest size or one that must not change), driving all of the
# net's loads. repair_design is not used here: on extracted parasitics it has no
# estimate of its own (EST-0027) and buffered 32 nets that met their limits in a
# trial on run top_route_10.
set eco_buffer_cell BUFx6f_ASAP7_75t_L
set buffered 0
foreach { name driver } [slow_drivers] {
  set pin [get_pins $driver]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] == 0 } {
    utl::error FLW 976 "Net [get_full_name $net] of slow driver $driver has no loads."
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set buffer "eco_buffer_${eco_round}_${buffered}"
  insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell $eco_buffer_cell \
    -buffer_name $buffer -net_name ${buffer}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr buffered
}
utl::info FLW 977 "Step 2: $buffered buffers after drivers that sizing could not reach."
eco_figures "after buffering"

# Step 3: setup by sizing alone, no new buffers, no pin swaps
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target } {
  repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
}
eco_figures "after setup sizing"

# Step 4: hold, with delay buffers on the short branches, only on paths under the
# target, in one pass on the extracted parasitics. With the flow's 15 ps margin a
# trial on run top_route_10 put 607 buffers on 269 pins while hold met 9.5 ps, and
# with three passes, each timed on the placement estimate that replaced the
# extraction, trial top_trial_12 put 356 on 156 pins for 5 endpoints under 0. A hold
# path whose setup slack can't take the whole margin gets what reaches the target.
# The figures after each step time the new and changed nets without parasitics
# of their own until the next round extracts them.
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target } {
  set ::env(HOLD_SLACK_MARGIN) $hold_target
  set ::env(HOLD_FIX_MIN_SLACK) $hold_target
  set ::env(HOLD_FIX_ROUNDS) 1
  source $::env(FLOW_SCRIPTS)/hold_fix.tcl
  eco_figures "after hold"
}

# Only new and changed cells move in legalization.
global_connect
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_insts $name]
       && [list [[$inst getMaster] getName] {*}[$inst getLocation]] == [dict get $before_insts $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed and new cells, and the cells that abut one in its row, whose pins can
# lose the access point their old wire used: detailed routing stopped with DRT-1231
# on a flop's SE pin beside an upsized clock buffer (top_eco_3) and beside a new
# hold buffer (trial top_trial_12).
set resized_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isBlock] || [string match "*FILLER*" [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $before_insts $name]
       || [list [[$inst getMaster] getName] {*}[$inst getLocation]] != [dict get $before_insts $name] } {
    set box [$inst getBBox]
    lappend resized_boxes [list [expr { [$box xMin] - 60 }] [$box yMin] [expr { [$box xMax] + 60 }] [$box yMax]]
  }
}
set neighbors {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $resized_boxes {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMin] == $y0 } {
      dict set neighbors [$inst getName] 1
      break
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set reroute [expr { ![dict exists $before_nets [$net getName]]
                      || [net_signature $net] != [dict get $before_nets [$net getName]] }]
  if { !$reroute } {
    foreach iterm [$net getITerms] {
      if { [dict exists $neighbors [[$iterm getInst] getName]] } {
        set reroute 1
        break
      }
    }
  }
  if { $reroute } {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
# Cells whose pins had no access point in an earlier try of this round
if { [file exists $::env(RESULTS_DIR)/eco_access_cells_$eco_round.txt] } {
  set stream [open $::env(RESULTS_DIR)/eco_access_cells_$eco_round.txt]
  foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 981 "No cell $name from eco_access_cells_$eco_round.txt."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  close $stream
}
utl::info FLW 970 "Round $eco_round: [llength $resized_boxes] cells changed, [dict size $neighbors] beside them, $touched nets routed again."
global_route -end_incremental -allow_congestion

# Detailed routing can stop with DRT-1231 on a pin that lost its access point,
# also in a row that the edits did not touch (runs top_route_12 and top_route_13:
# scan flops' SE pins). Run again in the same session, the router started from
# 10,000 violations and ended with 112 after 64 iterations. So the round stops,
# the cells go into eco_access_cells_ROUND.txt, and make runs the round again from the
# same database, with those cells' nets routed again as well.
set access_file $::env(RESULTS_DIR)/eco_access_cells_$eco_round.txt
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$eco_round.rpt -verbose 1 } message]
set text [utl::teeStringEnd]
if { $failed } {
  set cells [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { $cells == {} } {
    utl::error FLW 978 "Detailed routing failed: $message"
  }
  set stream [open $access_file a]
  foreach { match pin } $cells {
    puts $stream [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  }
  close $stream
  utl::error FLW 979 "Detailed routing found [expr { [llength $cells] / 2 }] pins without access point; listed for the round's next try."
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Parasitics of the mended layout, for the next round and the timing views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
