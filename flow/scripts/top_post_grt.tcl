# The top after global routing
# The register taps were balanced on estimated clock wires. They are balanced again
# on the global routes, which can only add delay to registers that still arrive
# early, and setup is repaired once more on the new clock. Then come the hold fixes
# of post_grt.tcl, with one difference: the incremental routes may leave the
# single-track overflow of the north strip (run top_grt_3 stopped there with
# GRT-0116 after 63 hold buffers), which detailed routing resolves.
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set ::balance_pad_cell $::env(CLOCK_PAD_CELL)
if { ![info exists ::balance_pads] } {
  set ::balance_pads 100000
}
set ::balance_insertion [tile_insertion $::env(CLOCK_BALANCE_LIB) $::env(CLOCK_BALANCE_DERATE)]
estimate_parasitics -global_routing

# No net may keep a rule of the tree builder. top_pre_grt.tcl takes them off before
# the first global route; a balance pad's net would take the rule of the net it was
# put on, and incremental routing stopped on such a net with GRT-0183 (heap
# underflow) in run top_route_4. The trunk keeps its own rule.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [string match CTS_NDR_* [$rule getName]] } {
    $net setNonDefaultRule NULL
  }
}

# Slew and capacitance repair on the global routes
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR),
# since its incremental routes stop on any overflow: run top_route_4 stopped there
# (GRT-0116) at two gcells of one track in the north strip, which detailed routing
# resolves. The same repair runs here with the overflow allowed.
# Where TOP_MAX_WIRE_LENGTH is set, nets longer than that get repeaters whatever
# their estimate says. The routed strip nets came out slower than their global
# routes (run top_route_5: up to 436 ps at SS on a 126 um net behind a BUFx3, limit
# 320 ps, on 39 pins). At 70 um (run top_route_6) the slew misses fell to 14 pins,
# but the repeaters landed on chains that placement had already buffered: setup on
# the settings broadcast fell to -70.7 ps and hold at FF to -44.4 ps on 37 scan
# paths. The flow leaves it unset.
proc top_repair_design { args } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$args
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
if { [info exists ::env(TOP_MAX_WIRE_LENGTH)] } {
  top_repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
} else {
  top_repair_design
}

# The tile pins keep the balance of the tree step. Padded again here (pad_tile_pins),
# their spread on the global routes grew from 30.0 to 39.1 ps after one pass of 12
# pads in trial top_grt_7: the incremental routes of the trunk nets moved the pins
# that had no pad.
report_tile_pins

report_register_taps
foreach pass {2 3} {
  global_route -start_incremental
  set added [balance_registers grt$pass]
  incr added [balance_clock pclk grt$pass]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  if { $added == 0 } {
    break
  }
}
report_register_taps
# Repair runs outside incremental routing, as the flow's own repair after global
# routing does: inside it, repair stopped with GRT-0228 in run top_grt_4.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Hold fixes on short branches, as post_grt.tcl does at the tile
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The hold buffers sit by their loads, and a load far from its driver left the long
# wire on the driver's side: in run top_route_5 a u_config flop drove a hold buffer
# 85 um away with 427 ps of slew at SS. Slew is repaired once more, never with the
# wire length: with it, the detours of the incremental routes gave 501 more buffers in
# 403 nets, and setup fell from +6.4 to -87.9 ps and hold from +14.7 to -26.3 ps on
# the global routes (first try of run top_route_6).
top_repair_design
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
