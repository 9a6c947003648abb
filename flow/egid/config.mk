export PLATFORM = asap7
export DESIGN_NAME = egid
export DESIGN_NICKNAME = egid

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
TILE_VIEWS = $(abspath $(WORK_HOME)/../egid_tile/views)

# synthesis
# The tile stays a black box, but slang still parses the units that its RTL instantiates.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  egid_pkg.sv \
  egid_top_pkg.sv \
  egid_clock_gate.sv \
  egid_sync.sv \
  egid_counter.sv \
  egid_reset_copy.sv \
  egid_reset.sv \
  egid_apb.sv \
  egid_config.sv \
  egid_feed.sv \
  egid_timing.sv \
  egid_tracks.sv \
  egid_rho_stage.sv \
  egid_broadcast.sv \
  egid_rho.sv \
  egid_status.sv \
  egid_output.sv \
  egid_window.sv \
  egid_seed.sv \
  egid_sums.sv \
  egid_brem.sv \
  egid_towers.sv \
  egid_list.sv \
  egid_track_match.sv \
  egid_chain.sv \
  egid_tile.sv \
  egid.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/egid/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = egid_tile
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Flops and clock buffers take the first flavor named here.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/egid_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/egid_tile_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/egid_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/egid_tile_ff.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/egid_tile_tt.lib

# floorplan
# South strip of 8 rows from y 0.27, the tile row at y 3.36 and a north strip of 19 rows
# from y 163.35. The core stops a row inside the die at the south and north edges, so
# that the outer rails lie inside the die and keep their vias.
# The tiles sit on the M4 and M5 track grids, so that their pins are on the top's tracks.
# The north strip took the four rows that the outline's limit leaves (108,999.5 of
# 109,000 um2): with 15 rows, the rho unit's registers beside every tile left global
# routing overflowing after 48 extra iterations (run top_route_9).
export DIE_AREA = 0 0 645.12 168.96
export CORE_AREA = 0 0.27 645.12 168.69
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export TILE_ORIGIN = 2.016 3.36
export TILE_PITCH = 53.76
export MACRO_PLACE_HALO = 1.9 0.7
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.7
# Short rows in the 2 um edge gaps hold a buffer for each halo input beside its pin,
# as the electrical sign-off wants a buffer at every port.
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_edge_rows.tcl
export HALO_BUFFER_CELL = BUFx2_ASAP7_75t_SL
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The strips are about a third full; a low density spreads the control logic, which
# crowded the middle of both strips in global routing (run top_grt_1).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Scan chains are stitched by location once the cells have their places. The scan
# outputs are gated with scan_en, so that they stay low in functional mode as the
# RTL ties them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_gpl.tcl
export SCAN_OUT_GATE = scan_en

# clock tree
# Own trunk in the north strip to the twelve tile clock pins, with register taps beside
# each tile pin (top_clock.tcl); the tree builder builds only the register taps' nets.
# The register taps are then delayed by the tiles' internal insertion from their
# Liberty (clock_balance.tcl), before the constraints are read again and timing is
# repaired.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M6
# A pad that drives a branch's loads drove up to 23 fF, and BUFx2 left 75 ps of
# clock slew there at TT (run top_route_3, limit 60 ps).
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
# Clock pins farther than this (um) from their net's driver get a buffer of their
# own after the tree (clock_far_sinks.tcl).
export CLOCK_FAR_SINK = 35
# A north register tap with more registers than this starts on its half's net.
export CLOCK_EARLY_TAP_SINKS = 200
export CLOCK_BALANCE_LIB = $(TILE_VIEWS)/egid_tile_ss.lib
# The SDC's late derate, which flat timing also applies inside the tiles
export CLOCK_BALANCE_DERATE = 1.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SETUP_SLACK_MARGIN = 10
# Slew and capacitance are repaired with a fifth in hand, as at the tile: the routed
# strip nets came out slower than their global routes (run top_route_2: 57 pins over
# the 320 ps limit at SS).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# TOP_MAX_WIRE_LENGTH (um), the longest net that the repair after global routing
# leaves without a repeater, stays unset: at 70 um (run top_route_6) it cost setup
# and hold (top_post_grt.tcl).
export HOLD_SLACK_MARGIN = 15
export HOLD_BUFFER_PERCENT = 60

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_post_grt.tcl
export HOLD_FIX_CELL = BUFx2_ASAP7_75t_R
# The hold fix takes only the data part of each path (hold_fix.tcl).
export HOLD_FIX_FROM_STARTPOINT = 1
export HOLD_FIX_STEP = 12

# finishing
export ADDITIONAL_GDS = $(TILE_VIEWS)/egid_tile.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
