# Liberty view of the placed tile at one corner
# Each corner is written in a session of its own. With several corners loaded, every
# view gets the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TYP_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(WORK_HOME)/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(WORK_HOME)/views/$::env(DESIGN_NAME)_$corner.lib
