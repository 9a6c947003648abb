# Liberty view of a level at one corner
# Each corner is written in a session of its own. With several corners loaded, every
# view gets the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TYP_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
# The landing checks take views of the placed tile (VIEW_STAGE 3_place), the
# hand-off and the top's layout those of the routed one.
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
if { $::env(VIEW_STAGE) == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The clock port is left undriven here (TIMING_VIEW), because write_timing_model
# counts a driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(WORK_HOME)/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(WORK_HOME)/views/$::env(DESIGN_NAME)_$corner.lib

# Input slew limit
# The setup and hold values of the view are scalars, taken at the drive of the SDC's
# BUFx4, and the input buffers inside the level slow down as the slew at the pin
# grows. A limit of half the kit's 320 ps makes the parent buffer its long nets to
# these pins (run top_route_3 brought the rho broadcast to tile 0 at 1.2 ns).
set view $::env(WORK_HOME)/views/$::env(DESIGN_NAME)_$corner.lib
set file [open $view]
set text [read $file]
close $file
set count [regsub {\n(\s*)time_unit\s*:[^\n]*\n} $text "&\\1default_max_transition : 160.0;\n" text]
if { $count != 1 } {
  utl::error FLW 963 "No time_unit line in $view."
}
set file [open $view w]
puts -nonewline $file $text
close $file
