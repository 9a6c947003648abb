FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES ?= 8
ORFS_ARGS ?=

# The platform's list overrides any design setting, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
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

.PHONY: tile-synth tile-floorplan tile-place tile-views
.PHONY: top-synth top-floorplan top-place
.PHONY: check-floorplan check-floorplan-fail

# tile
tile-synth:
	$(call orfs,egid_tile) synth
	grep -A5 "=== design hierarchy ===" $(BUILD)/egid_tile/reports/synth_stat.txt | tail -1

tile-floorplan: tile-synth
	$(call orfs,egid_tile) floorplan

tile-place: tile-floorplan
	$(call orfs,egid_tile) place
	$(call run,egid_tile,flow/scripts/report_placement.tcl,3_report_placement)
	$(call run,egid_tile,flow/scripts/save_placement_image.tcl,3_image)

tile-views: tile-place
	$(call run,egid_tile,flow/scripts/write_abstract.tcl,views_lef)
	$(call run,egid_tile,flow/scripts/write_liberty.tcl,views_ss) VIEW_CORNER=ss TIMING_VIEW=1
	$(call run,egid_tile,flow/scripts/write_liberty.tcl,views_tt) VIEW_CORNER=tt TIMING_VIEW=1
	$(call run,egid_tile,flow/scripts/write_liberty.tcl,views_ff) VIEW_CORNER=ff TIMING_VIEW=1

# top
top-synth: tile-views
	$(call orfs,egid) synth
	grep -A5 "=== design hierarchy ===" $(BUILD)/egid/reports/synth_stat.txt | tail -1

top-floorplan: top-synth
	$(call orfs,egid) floorplan

top-place: top-floorplan
	$(call orfs,egid) place
	$(call run,egid,flow/scripts/report_placement.tcl,3_report_placement)
	$(call run,egid,flow/scripts/save_placement_image.tcl,3_image)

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
	signoff run signoff/egid_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tile
	signoff run signoff/egid.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top

tile-gpl: tile-floorplan
	$(call orfs,egid_tile) $(BUILD)/egid_tile/results/3_3_place_gp.odb

ci-early: tile-gpl top-synth
	signoff run signoff/egid_tile.toml --early $(BUILD)/egid_tile/results/3_3_place_gp.odb --out $(BUILD)/signoff/early_tile
	signoff run signoff/egid.toml --early $(BUILD)/egid/results/1_2_yosys.v --out $(BUILD)/signoff/early_top

ci-floorplan: tile-place
	$(call run,egid_tile,scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DB=$(BUILD)/egid_tile/results/3_place.odb
	$(MAKE) check-floorplan-fail
