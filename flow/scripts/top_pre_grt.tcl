# The top before global routing
# Overflow of one track stays in the narrow band between the tile row and the north
# strip's first row, where the settings buses leave the strip for the tiles' pins
# (run top_grt_2), while the copy uses about a tenth of its tracks. The platform
# holds back a quarter of each layer's tracks; the top holds back 10%, as the
# router advised (GRT-0704) when the incremental route after repair overflowed by one
# track in two places of the north strip at 15%.
source $::env(FLOW_SCRIPTS)/clock_wire.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Clock nets above the register taps on M6 and M7, the layer that the tree step
# estimates them on (CLOCK_WIRE_LAYER). On the platform's M4 to M7 the trunk of run
# closure_1 lay on M4, and the incremental route after repair moved its west half
# partly onto M2, so that tiles 0 to 5 were clocked 26 ps after tiles 6 to 11 at SS.
set_routing_layers -clock M6-$::env(MAX_ROUTING_LAYER)

# The tree builder's rules come off its nets before the first global route, as they
# do after it in top_post_grt.tcl. At double spacing on M6 these nets overflowed the
# north strip's center by one track in eight gcells, where they cross the settings
# buses (run closure_5: GRT-0116, 34 overflow, 30 of it on M6). Without them the
# same tree routed with no overflow (run grt_trial_2).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [string match CTS_NDR_* [$rule getName]] } {
    $net setNonDefaultRule NULL
  }
}
