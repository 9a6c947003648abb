# Setup timing, cell count and utilization of the placed database at the slow corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Sign-off margins
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 28 [all_clocks]

set report $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1
report_tns -digits 1
puts "Worst 20 paths in $report"

puts "Worst endpoints:"
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  puts [format "  %8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Cells and flavors
set block [ord::get_db_block]
set cells 0
set taps 0
set macros 0
set cell_area 0
set macro_area 0
array set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] == "CORE_WELLTAP" } {
    incr taps
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] } {
    incr flavors($flavor)
  }
}
puts "Placed cells: $cells, with $taps taps and $macros macros besides"
puts [format "Flavors: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $flavors(L) $flavors(R) \
  $flavors(SL) [expr { 100.0 * $flavors(SL) / $cells }]]

# Utilization
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
puts [format "Utilization %.1f%% (cells, taps and macros over a core of %.2f by %.2f um)" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] $core_width $core_height]
puts [format "Rows %.1f%% full (%.1f um2 of cells and taps in %.1f um2 of rows)" \
  [expr { 100.0 * $cell_area / $row_area }] $cell_area $row_area]

# Core width for 62% after the growth through the tree and repair
if { $macros == 0 } {
  foreach growth {0.08 0.16 0.24} {
    set width [expr { $cell_area * (1 + $growth) / 0.62 / $core_height }]
    puts [format "Growth %2.0f%%: %.2f um wide at %.2f um for 62%%" [expr { 100 * $growth }] \
      $width $core_height]
  }
}
