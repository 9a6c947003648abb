# One round of the closing ECO on the routed tile
# The last hold, slew and port-buffer misses are mended on the routed database,
# and only the nets whose pins change are routed again. make runs one session a
# round (ECO_ROUND 1, 2, ...) on the database that the round before wrote, and each
# session first times it on parasitics extracted from its own routes, at both
# corners. Rounds go on until the margins below are met, a round gains nothing or
# the rounds run out; the last line of eco_margins.txt then says "margins met" or
# "margins short", and make tile-eco fails on the second.
# In one session, repair after a round's extraction stopped with EST-0104
# (inconsistent parasitics state), so every round starts from the written database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Margins on extracted parasitics
# Sign-off extracts the same routes again with its own via resistances and reads
# slack a few ps apart from the flow: the clean build tile_clean_a met setup +4.5 ps
# and hold +8.5 ps here, and sign-off read setup -2.2 ps on its layout.
set hold_target 5.0
set setup_target 8.0
set edit_rounds 4
set eco_round $::env(ECO_ROUND)
set spef $::env(RESULTS_DIR)/6_final.spef
set log_file $::env(RESULTS_DIR)/eco_margins.txt

# Both corners read the extracted file. Read once, the fast corner kept the
# estimate, and the flow's final report read hold 6 ps apart from sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Figures before this round, and the verdict once the rounds end
set previous {}
if { $eco_round == 1 } {
  set log [open $log_file w]
  puts $log [format "targets: setup at least %.1f ps, hold at least %.1f ps, no slew or capacitance miss" \
    $setup_target $hold_target]
} else {
  set log [open $log_file r]
  foreach line [split [read $log] "\n"] {
    if { [regexp {^before round \d+: setup (\S+) ps, hold (\S+) ps, slew and capacitance (\d+)} $line \
          -> last_setup last_hold last_electrical] } {
      set previous [list $last_setup $last_hold $last_electrical]
    }
  }
  close $log
  set log [open $log_file a]
}
set line [format "before round %d: setup %.1f ps, hold %.1f ps, slew and capacitance %d pins" \
  $eco_round $setup $hold $electrical]
puts $log $line
utl::info FLW 972 $line

set met [expr { $setup >= $setup_target && $hold >= $hold_target && $electrical == 0 }]
set gained 1
if { $previous != {} } {
  lassign $previous last_setup last_hold last_electrical
  set gained [expr { $hold >= $last_hold + 0.5 || $setup >= $last_setup + 0.5 || $electrical < $last_electrical }]
}
# The first round always runs, for the scan_out buffers.
if { $eco_round > 1 && ($met || !$gained || $eco_round > $edit_rounds) } {
  puts $log [expr { $met ? "margins met" : "margins short" }]
  close $log
  exit
}
close $log

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Edits
remove_fillers
global_route -start_incremental
repair_design
if { $setup < $setup_target } {
  repair_timing -setup -setup_margin $setup_target
}
# hold_fix.tcl runs in this scope and keeps a loop counter of its own (round).
# A hold path whose setup slack can't take the whole margin gets what reaches the
# target (run tile_eco_2: 12 ps short on one halo path with 83 ps of setup slack).
set ::env(HOLD_FIX_MIN_SLACK) $hold_target
# A path where the small hold buffers fit nowhere may take one HB2xp67 (about 19 ps at
# FF, 40 at SS, against 13 and 32 ps for each BUFx2). The tile's halo path into
# u_brem/join_east[1] had 72.4 ps of setup room at its flop, where two BUFx2 needed
# 82 ps by the fix's estimate, and the ECO left it at -10.5 ps of hold in every round
# (clean build of commit 3457b2e). One HB2xp67 needs 64 ps there.
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
# The ECO mends hold only up to its own target and 3 ps more, not to the flow's 15 ps
# margin: in a trial on the routed tile of clean_2 with the halo inputs at 515 ps, the
# second round put 50 hold buffers on 37 paths that already met the target (hold
# +8.4 ps) and took setup from +4.2 to -2.1 ps, and the rounds stopped there.
set ::env(HOLD_SLACK_MARGIN) [expr { $hold_target + 3.0 }]
set ::env(HOLD_FIX_WIDE_CELL) HB2xp67_ASAP7_75t_R
set ::env(HOLD_FIX_WIDE_STEP) 18
source $::env(FLOW_SCRIPTS)/hold_fix.tcl

# A scan_out port that shares its net with other loads gets a buffer of its own.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out\[*\]} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { [llength [$net getITerms]] <= 1 } {
    continue
  }
  set index [string trim [lindex [split [$bterm getName] {[}] 1] {]}]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  # Beside the chain's last flop, so that the hop to the pin stays within the
  # output budget
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Nets whose pins were added, removed or moved lose their wires.
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![dict exists $before [$inst getName]]
         || [list [$inst getMaster] {*}[$inst getLocation]] != [dict get $before [$inst getName]] } {
      set changed 1
      break
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 970 "Round $eco_round: routing $touched nets again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$eco_round.rpt -verbose 1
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
