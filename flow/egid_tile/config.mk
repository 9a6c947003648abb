export PLATFORM = asap7
export DESIGN_NAME = egid_tile
export DESIGN_NICKNAME = egid_tile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  egid_pkg.sv \
  egid_clock_gate.sv \
  egid_window.sv \
  egid_seed.sv \
  egid_sums.sv \
  egid_brem.sv \
  egid_towers.sv \
  egid_list.sv \
  egid_track_match.sv \
  egid_chain.sv \
  egid_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/egid_tile/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Flops and clock buffers take the first flavor named here.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 49.76 159.03
# The core stops one row inside the die at the south and north edges, so that the
# outer rails lie inside the die and keep their vias.
export CORE_AREA = 0 0.27 49.76 158.76
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl

# M5 strap pairs, placed from the middle of the tile outwards
export POWER_STRAP_WIDTH = 0.216
export POWER_STRAP_SPACING = 0.264
export POWER_STRAP_PITCH = 5.76

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.85
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# Repair keeps 20% below Liberty's 320 ps slew limit, which routed wires then
# used up on a few high-fanout nets (run tile_route_1).
export SLEW_MARGIN = 20

# Scan chains are stitched by location once the cells have their places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Each input's port buffer then goes to its pin, so that the views' arcs start there.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pin_buffers.tcl

# clock tree
# The constraints are read again after the tree, and timing is repaired there.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_wire.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PORT_HOLD_PORTS = west_in_* east_in_* chain_in_* scan_in*
export PORT_HOLD_CELL = HB4xp67_ASAP7_75t_R
export PORT_HOLD_STEP = 33
export PORT_HOLD_MARGIN = 35
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
# Hold paths that repair leaves, where a short branch shares its last gates with a
# long path, get their delay on the branch after global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_wire.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export HOLD_FIX_CELL = BUFx2_ASAP7_75t_R
export HOLD_FIX_STEP = 12
