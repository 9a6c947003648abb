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

# Clock drivers
# The clock nets in the crowded middle of the north strip run long, and the sign-off
# of run top_route_4 saw up to 96 ps of slew at TT on register clock pins (limit
# 60 ps) and slow clock gate inputs behind BUFx4 pads and BUFx8 tree buffers. A
# driver whose clock sinks see more than 65 ps at SS is upsized one step. The hold
# fix below then works on the new arrivals.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slow_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] > 65.0 } {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
set upsized 0
foreach name [dict keys $slow_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { [dict exists $clock_sizes $master] } {
    replace_cell $cell [dict get $clock_sizes $master]
    incr upsized
  }
}
utl::info FLW 971 "Upsized $upsized of [dict size $slow_drivers] clock drivers."

repair_design
repair_timing -setup -setup_margin 0
set ::env(HOLD_FIX_MIN_SLACK) 3
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
global_connect
detailed_placement

# Nets whose pins were added, removed or moved lose their wires, and so do the nets
# of every cell beside a changed one. A pin beside a wider cell can lose the access
# point that its old wire used: run top_eco_3 stopped in detailed routing with
# DRT-1231 on a flop's SE pin next to an upsized clock buffer.
set changed_boxes {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]]
       || [list [$inst getMaster] {*}[$inst getLocation]] != [dict get $before [$inst getName]] } {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr { [$box xMin] - 500 }] [expr { [$box yMin] - 300 }] \
      [expr { [$box xMax] + 500 }] [expr { [$box yMax] + 300 }]]
  }
}
set affected {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      dict set affected [$inst getName] 1
      break
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [dict exists $affected [[$iterm getInst] getName]] } {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
utl::info FLW 972 "[llength $changed_boxes] cells changed, [dict size $affected] cells beside them."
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
