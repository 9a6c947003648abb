FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES ?= 8
ORFS_ARGS ?=

# The flow runs one step at a time (-j1), also under make signoff's -j2: its floorplan
# rules name 2_1_floorplan.sdc without a rule of its own, and in parallel make
# stopped there ("No rule to make target").

# The platform's list overrides any design setting, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(ORFS_ARGS)

run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-views-placed
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: check-floorplan check-floorplan-fail

# Sources keep the dates of their last build while their content is unchanged,
# so that a new checkout over a kept build folder reruns only what changed.
.PHONY: stamps
stamps:
	python3 scripts/content_stamps.py $(BUILD)/content_stamps.json

# tile
tile-synth: stamps
	$(call orfs,egid_tile) synth
	grep -A5 "=== design hierarchy ===" $(BUILD)/egid_tile/reports/synth_stat.txt | tail -1

tile-floorplan: tile-synth
	$(call orfs,egid_tile) floorplan

tile-place: tile-floorplan
	$(call orfs,egid_tile) place
	$(call run,egid_tile,flow/scripts/report_placement.tcl,3_report_placement)
	$(call run,egid_tile,flow/scripts/save_placement_image.tcl,3_image)

tile-cts: tile-place
	$(call orfs,egid_tile) cts

tile-grt: tile-cts
	$(call orfs,egid_tile) $(BUILD)/egid_tile/results/5_1_grt.odb

tile-route: tile-grt
	$(call orfs,egid_tile) route

tile-final: tile-route
	$(call orfs,egid_tile) finish

# Closing ECO on the routed tile, in a folder of its own: hold, slew and scan_out port
# buffers, then the touched nets routed again and the layout streamed out.
ECO = $(BUILD)/egid_tile/eco
eco_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/egid_tile/config.mk \
  WORK_HOME=$(ECO) RESULTS_DIR=$(ECO) LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports \
  OBJECTS_DIR=$(BUILD)/egid_tile/objects NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# The ECO goes round until its margins are met or a round gains nothing, and this
# target fails when they are short. The tile's views and the top's flow take the
# mended layout either way, so that make signoff still judges every level.
.PHONY: tile-eco tile-eco-layout
tile-eco: tile-eco-layout
	tail -n 1 $(ECO)/eco_margins.txt
	tail -n 1 $(ECO)/eco_margins.txt | grep -qx "margins met"

tile-eco-layout: tile-final
	$(MAKE) --no-print-directory $(ECO)/6_final.gds

# The flow's finish merges the GDS again on every call (its merge rule has a phony
# prerequisite), so the closing ECO and the top's views follow the routed database,
# which the merge leaves alone. On the GDS, each make call ran the ECO again, and
# the new tile views then sent the top back to synthesis.
$(ECO)/6_final.gds: $(BUILD)/egid_tile/results/6_final.odb flow/scripts/eco.tcl flow/scripts/hold_fix.tcl
	rm -rf $(ECO)
	mkdir -p $(ECO)
	cp $(BUILD)/egid_tile/results/6_final.odb $(BUILD)/egid_tile/results/6_final.sdc \
	  $(BUILD)/egid_tile/results/6_final.spef $(ECO)/
	for round in 1 2 3 4 5; do \
	  ECO_ROUND=$$round $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_$$round \
	    || exit 1; \
	  tail -n 1 $(ECO)/eco_margins.txt | grep -q '^margins' && break; \
	done
	cat $(ECO)/eco_margins.txt
	tail -n 1 $(ECO)/eco_margins.txt | grep -q '^margins'
	$(eco_orfs) do-gds-merged
	cp $(ECO)/6_1_merged.gds $(ECO)/6_final.gds

# Timing views, one corner a session, the three sessions side by side. The landing
# checks use views of the placed tile.
view_sdc = VIEW_SDC=$(CURDIR)/flow/egid_tile/view.sdc VIEW_SIGNOFF=1 VIEW_REGISTER_LATENCY=1
top_view_sdc = VIEW_SDC=$(CURDIR)/flow/egid/func.sdc TIMING_VIEW=1
define write_views
	$(call run,$(2),flow/scripts/write_abstract.tcl,views_lef) VIEW_STAGE=$(1) $(3)
	pids=""; \
	for corner in ss tt ff; do \
	  $(call run,$(2),flow/scripts/write_liberty.tcl,views_$$corner) VIEW_STAGE=$(1) VIEW_CORNER=$$corner $(3) \
	    > $(BUILD)/$(2)/logs/views_$$corner.make.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(BUILD)/$(2)/logs/views_*.make.log; \
	exit $$status
endef

# The tile's views and sign-off take the closing ECO's layout. The views are written
# only when that layout is newer: the top's flow depends on their dates, and a
# target that wrote them on every call rebuilt the whole top each time that
# make signoff reached it (seen on a clean checkout of commit 94b4cd9).
TILE_VIEW_LIB = $(BUILD)/egid_tile/views/egid_tile_ff.lib
tile-views: tile-eco-layout
	$(MAKE) --no-print-directory $(TILE_VIEW_LIB)

$(TILE_VIEW_LIB): $(ECO)/6_final.gds
	$(call write_views,6_final,egid_tile,$(view_sdc) RESULTS_DIR=$(ECO))

# The placed tile has no extracted parasitics, which VIEW_SIGNOFF reads, so its views
# keep the plain write.
tile-views-placed: tile-place
	$(call write_views,3_place,egid_tile,VIEW_SDC=$(CURDIR)/flow/egid_tile/func.sdc TIMING_VIEW=1)
	# These are not the routed views: the next tile-views writes those again.
	touch -d @0 $(TILE_VIEW_LIB)

# top
# The landing checks synthesize the top against views of the placed tile.
ifneq ($(filter ci ci-early,$(MAKECMDGOALS)),)
VIEWS_TARGET ?= tile-views-placed
endif
VIEWS_TARGET ?= tile-views
top-synth: $(VIEWS_TARGET) stamps
	$(call orfs,egid) synth
	grep -A5 "=== design hierarchy ===" $(BUILD)/egid/reports/synth_stat.txt | tail -1

top-floorplan: top-synth
	$(call orfs,egid) floorplan

top-place: top-floorplan
	$(call orfs,egid) place
	$(call run,egid,flow/scripts/report_placement.tcl,3_report_placement)
	$(call run,egid,flow/scripts/save_placement_image.tcl,3_image)

top-cts: top-place
	$(call orfs,egid) cts

top-grt: top-cts
	$(call orfs,egid) $(BUILD)/egid/results/5_1_grt.odb

top-route: top-grt
	$(call orfs,egid) route

top-final: top-route
	$(call orfs,egid) finish

# The copy is signed off on the closing ECO's layout (make top-eco), which mends the
# last slew, setup and hold misses of the routed top in rounds (top_eco.tcl).
TOP_ECO = $(BUILD)/egid/eco
TOP_LAYOUT = $(TOP_ECO)

# Pictures of the routed levels for runs/, in 64 colors to keep them small
.PHONY: images
images: top-eco-layout tile-eco-layout
	$(call run,egid_tile,flow/scripts/save_layout_image.tcl,6_image) IMAGE_WIDTH=240 RESULTS_DIR=$(ECO)
	$(call run,egid,flow/scripts/save_layout_image.tcl,6_image) IMAGE_WIDTH=900 RESULTS_DIR=$(TOP_LAYOUT)
	convert $(BUILD)/egid_tile/reports/6_final.png -colors 64 PNG8:runs/egid_tile_route.png
	convert $(BUILD)/egid/reports/6_final.png -colors 64 PNG8:runs/egid_route.png

# Closing ECO on the routed top, in a folder of its own, in rounds as at the tile:
# sizing first, buffers where sizing can't reach, hold buffers, and only the nets
# whose pins changed routed again; then the layout streamed out with the tiles. The
# views and sign-off take the mended layout whether or not its margins were met, and
# make top-eco fails when they were not.
top_eco_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/egid/config.mk \
  WORK_HOME=$(BUILD)/egid RESULTS_DIR=$(TOP_ECO) LOG_DIR=$(TOP_ECO)/logs REPORTS_DIR=$(TOP_ECO)/reports \
  OBJECTS_DIR=$(BUILD)/egid/objects NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: top-eco top-eco-layout
top-eco: top-eco-layout
	tail -n 1 $(TOP_ECO)/eco_margins.txt
	tail -n 1 $(TOP_ECO)/eco_margins.txt | grep -qx "margins met"

top-eco-layout: top-final
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: $(BUILD)/egid/results/6_final.odb flow/scripts/top_eco.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/hold_fix.tcl
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(BUILD)/egid/results/6_final.odb $(BUILD)/egid/results/6_final.sdc \
	  $(BUILD)/egid/results/6_final.spef $(TOP_ECO)/
	for round in 1 2 3 4; do \
	  for try in 1 2 3; do \
	    ECO_ROUND=$$round $(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
	      RUN_LOG_NAME_STEM=eco_$$round && break; \
	    grep -q "FLW-0979" $(TOP_ECO)/logs/eco_$$round.log && test $$try -lt 3 || exit 1; \
	  done; \
	  tail -n 1 $(TOP_ECO)/eco_margins.txt | grep -q '^margins' && break; \
	done
	cat $(TOP_ECO)/eco_margins.txt
	tail -n 1 $(TOP_ECO)/eco_margins.txt | grep -q '^margins'
	$(top_eco_orfs) do-gds-merged
	cp $(TOP_ECO)/6_1_merged.gds $(TOP_ECO)/6_final.gds

# the copy's hand-off views, from the signed-off layout
.PHONY: top-views
TOP_VIEW_LIB = $(BUILD)/egid/views/egid_ff.lib
top-views: top-eco-layout
	$(MAKE) --no-print-directory $(TOP_VIEW_LIB)

$(TOP_VIEW_LIB): $(TOP_LAYOUT)/6_final.odb
	$(call write_views,6_final,egid,$(top_view_sdc) RESULTS_DIR=$(TOP_LAYOUT))

# views, checks and hand-off targets kept in files of their own
include $(sort $(wildcard make/*.mk))

# floorplan and scan checks
check-floorplan:
	$(call run,egid_tile,scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DB=$(BUILD)/egid_tile/results/3_place.odb
	$(call run,egid,scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DB=$(BUILD)/egid/results/3_place.odb

# The check must fail on a tile whose west_out_xtal[0] has moved to the north edge.
define move_pin
read_db $(BUILD)/egid_tile/results/3_place.odb
set north [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
place_pin -pin_name {west_out_xtal[0]} -layer M5 -location [list 10.0 $$north] -pin_size {0.024 0.3} -force_to_die_boundary
write_db $(BUILD)/egid_tile/check/moved_pin.odb
endef
export move_pin

check-floorplan-fail:
	mkdir -p $(BUILD)/egid_tile/check
	echo "$$move_pin" > $(BUILD)/egid_tile/check/move_pin.tcl
	openroad -no_init -exit $(BUILD)/egid_tile/check/move_pin.tcl
	! $(call run,egid_tile,scripts/check_floorplan.tcl,check_floorplan_fail) \
	  CHECK_DB=$(BUILD)/egid_tile/check/moved_pin.odb
	grep -q "FAIL west_out_xtal\[0\] on the north edge, planned west" \
	  $(BUILD)/egid_tile/logs/check_floorplan_fail.log
	grep -q "FAIL west_out_xtal\[0\] at y" $(BUILD)/egid_tile/logs/check_floorplan_fail.log

# landing checks: model, bench, tile through global placement, early sign-off, floorplan
.PHONY: ci ci-model ci-bench tile-gpl ci-early ci-floorplan

ci: ci-model ci-bench ci-early ci-floorplan

ci-model:
	python3 model/test_model.py
	python3 model/egid_model.py tests/cases/*/

ci-bench:
	signoff run signoff/egid_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_tile
	signoff run signoff/egid.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top

tile-gpl: tile-floorplan
	$(call orfs,egid_tile) $(BUILD)/egid_tile/results/3_3_place_gp.odb

ci-early: tile-gpl top-synth
	signoff run signoff/egid_tile.toml --early $(BUILD)/egid_tile/results/3_3_place_gp.odb --out $(BUILD)/signoff/early_tile
	signoff run signoff/egid.toml --early $(BUILD)/egid/results/1_2_yosys.v --out $(BUILD)/signoff/early_top

ci-floorplan: tile-place
	$(call run,egid_tile,scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DB=$(BUILD)/egid_tile/results/3_place.odb
	$(MAKE) check-floorplan-fail

# scan shift through every chain of the routed netlists
.PHONY: scan-shift scan-shift-fail
scan-shift: top-eco-layout tile-eco-layout
	scripts/scan_shift.sh egid_tile $(ECO)/6_final.v
	scripts/scan_shift.sh egid $(TOP_LAYOUT)/6_final.v $(ECO)/6_final.v

# The shift must fail on a tile netlist whose first scan flop has SE tied low.
scan-shift-fail:
	mkdir -p $(BUILD)/dft/bad
	perl -0pe 's/(\n SDFH\w+ +\S+ +\([^;]*?\.SE\()[^)]*\)/$${1}1'"'"'b0)/' \
	  $(ECO)/6_final.v > $(BUILD)/dft/bad/egid_tile.v
	! SCAN_WORK=$(BUILD)/dft/shift_bad scripts/scan_shift.sh egid_tile $(BUILD)/dft/bad/egid_tile.v
	grep -q "^MISMATCH chain" $(BUILD)/dft/shift_bad/shift.log
# The trace must stop at a top scan_out gate whose B is not the scan enable.
	perl -0pe 's/(\n AND2x2\w+ +scan_out_gate_0 +\([^;]*?\.B\()[^)]*\)/$${1}1'"'"'b1)/' \
	  $(TOP_LAYOUT)/6_final.v > $(BUILD)/dft/bad/egid_gate.v
	! SCAN_WORK=$(BUILD)/dft/shift_bad_gate scripts/scan_shift.sh egid \
	  $(BUILD)/dft/bad/egid_gate.v $(ECO)/6_final.v > $(BUILD)/dft/bad/egid_gate.log 2>&1
	grep -q "^ERROR: egid chain 0: 0 chain loads" $(BUILD)/dft/bad/egid_gate.log

# flat timing and clock figures of the copy, from both levels' sign-off outputs
TILE_SIGNOFF ?= $(BUILD)/signoff/egid_tile
TOP_SIGNOFF ?= $(BUILD)/signoff/egid
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

.PHONY: flat-timing clock-figures floorplan-figures $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# The functional sessions print the clock figures.
clock-figures: flat-timing-func-SS flat-timing-func-FF

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	mkdir -p $(BUILD)/checks
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME) \
	  sta -threads $(NUM_CORES) -no_splash -exit scripts/flat_timing.tcl \
	  > $(BUILD)/checks/flat_timing_$*.log 2>&1; \
	status=$$?; \
	awk '/^loaded drivers without parasitics|^FAIL /{show=1} show' $(BUILD)/checks/flat_timing_$*.log; \
	exit $$status

floorplan-figures:
	TILE_DB=$(ECO)/6_final.odb TOP_DB=$(TOP_LAYOUT)/6_final.odb \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/floorplan_figures.tcl

# Two abutted copies on the copy's views
.PHONY: two-copy
two-copy: top-views
	TWO_COPY_CORNER=ss TWO_COPY_LIB=$(BUILD)/egid/views/egid_ss.lib TWO_COPY_DIR=$(BUILD)/twocopy \
	  sta -no_splash -exit scripts/two_copy.tcl
	TWO_COPY_CORNER=ff TWO_COPY_LIB=$(BUILD)/egid/views/egid_ff.lib TWO_COPY_DIR=$(BUILD)/twocopy \
	  sta -no_splash -exit scripts/two_copy.tcl

# four-state power-up simulation, RTL and the routed netlists
.PHONY: four-state
# The script takes the cell models from FLOW_HOME, which a clean environment lacks
# (make signoff on a clean clone stopped here); make passes its own.
four-state:
	FLOW_HOME=$(FLOW_HOME) FOUR_STATE_OUT=$(BUILD)/four_state/rtl scripts/four_state.sh rtl
	FLOW_HOME=$(FLOW_HOME) FOUR_STATE_OUT=$(BUILD)/four_state/netlist scripts/four_state.sh netlist \
	  $(TOP_LAYOUT)/6_final.v $(ECO)/6_final.v

# Full sign-off from a clean checkout: both levels to GDS, the command on each level,
# then the project's own checks. Every step runs even when an earlier one fails, and
# the target fails if any did. The tile's sign-off runs beside the top's flow, once
# (the top's sign-off reads its report), and the own checks, which read both
# sign-offs' parasitics, two at a time after the top's.
.PHONY: signoff signoff-tile signoff-top
signoff-tile: tile-views
	signoff run signoff/egid_tile.toml -D layout=build/egid_tile/eco --out $(BUILD)/signoff/egid_tile

signoff-top: top-views signoff-tile
	signoff run signoff/egid.toml --out $(BUILD)/signoff/egid

signoff: tile-eco-layout
	status=0; \
	$(MAKE) --no-print-directory tile-eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-tile top-eco-layout || status=1; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	$(MAKE) --no-print-directory -o signoff-tile signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j2 flat-timing floorplan-figures scan-shift four-state two-copy model-agreement || status=1; \
	exit $$status
