# Closing ECO on the routed top
# The last slew and hold misses are mended on the routed database, from its own
# extracted parasitics, and only the nets whose pins change are routed again, as the
# tile's closing ECO (eco.tcl) does. The routed copy of run top_route_2 left 57 pins
# over the slew limit on long strip nets and 8 scan-in hold misses of 15 ps at FF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Edits
remove_fillers
global_route -start_incremental
repair_design
set ::env(HOLD_FIX_MIN_SLACK) 3
# The routed copy is timed on its extracted parasitics, so the ECO keeps the flow's
# hold margin and not the wider one of the global routes.
unset -nocomplain ::env(HOLD_FIX_MARGIN)
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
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
utl::info FLW 970 "Routing $touched nets again."
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Parasitics of the mended layout, for its timing views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
