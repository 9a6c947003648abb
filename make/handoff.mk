# Hand-off views for chip integration, copied from the signed-off build
HANDOFF = $(BUILD)/handoff
HANDOFF_DEV = $(BUILD)/handoff_dev
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff

# delivered name:source
handoff_files = \
  egid.gds:$(TOP_LAYOUT)/6_final.gds \
  egid.lef:$(BUILD)/egid/views/egid.lef \
  egid_ss.lib:$(BUILD)/egid/views/egid_ss.lib \
  egid_tt.lib:$(BUILD)/egid/views/egid_tt.lib \
  egid_ff.lib:$(BUILD)/egid/views/egid_ff.lib \
  egid.v:$(TOP_SIGNOFF)/layout/final.v \
  egid_ss.spef:$(TOP_SIGNOFF)/parasitics/SS.spef \
  egid_tt.spef:$(TOP_SIGNOFF)/parasitics/TT.spef \
  egid_ff.spef:$(TOP_SIGNOFF)/parasitics/FF.spef \
  egid_tile.lef:$(BUILD)/egid_tile/views/egid_tile.lef \
  egid_tile_ss.lib:$(BUILD)/egid_tile/views/egid_tile_ss.lib \
  egid_tile_tt.lib:$(BUILD)/egid_tile/views/egid_tile_tt.lib \
  egid_tile_ff.lib:$(BUILD)/egid_tile/views/egid_tile_ff.lib \
  egid_tile.v:$(TILE_SIGNOFF)/layout/final.v \
  egid_tile_ss.spef:$(TILE_SIGNOFF)/parasitics/SS.spef \
  egid_tile_tt.spef:$(TILE_SIGNOFF)/parasitics/TT.spef \
  egid_tile_ff.spef:$(TILE_SIGNOFF)/parasitics/FF.spef

# Files whose sha256 each sign-off recorded. The netlists and SPEF come from the same
# sign-off folders, so matching layouts tie them to the delivered GDS and abstracts.
top_signed = $(TOP_LAYOUT)/6_final.gds $(TOP_LAYOUT)/6_final.odb \
  $(addprefix $(BUILD)/egid_tile/views/,egid_tile.lef egid_tile_ss.lib egid_tile_tt.lib egid_tile_ff.lib)
tile_signed = $(ECO)/6_final.gds $(ECO)/6_final.odb
copy_views = $(addprefix $(BUILD)/egid/views/,egid.lef egid_ss.lib egid_tt.lib egid_ff.lib)

# $(1) sign-off folder, $(2) file
signed_check = grep -q '"$(patsubst $(CURDIR)/%,%,$(2))": "'`sha256sum < $(2) | cut -c1-64`'"' $(1)/report.json \
  || { echo "handoff: FAIL, $(2) is not the file that $(1) judged"; exit 1; }

handoff_env = TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_VIEWS=$(BUILD)/egid_tile/views HANDOFF_VIEWS=$(HANDOFF) \
  FLOW_HOME=$(FLOW_HOME)

.PHONY: handoff handoff-sdc-check handoff-sdc-check-fail edge-pins edge-pins-fail

# The target has no prerequisites, because the views' own rules would run the flow. It
# stops on a missing input instead, and on a layout or view that the sign-off didn't judge.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_DEV)
	@status=0; \
	for pair in $(handoff_files) $(TOP_SIGNOFF)/report.json $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/layout/final.odb; do \
	  test -s $${pair#*:} || { echo "handoff: FAIL, no $${pair#*:}"; status=1; }; \
	done; \
	exit $$status
	@$(foreach file,$(top_signed),$(call signed_check,$(TOP_SIGNOFF),$(file));)
	@$(foreach file,$(tile_signed),$(call signed_check,$(TILE_SIGNOFF),$(file));)
	@for view in $(copy_views); do \
	  test $$view -nt $(TOP_LAYOUT)/6_final.odb || { echo "handoff: FAIL, $$view is older than the routed copy"; exit 1; }; \
	done
	for pair in $(handoff_files); do cp $${pair#*:} $(HANDOFF)/$${pair%%:*} || exit 1; done
# constraints
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_env) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF)/egid_$${mode}_$$corner.sdc \
	      openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc.tcl || exit 1; \
	  done; \
	done
# manifest
	cd $(HANDOFF) && { \
	  echo "EGID hand-off views, written by make handoff (make/handoff.mk) at commit `git -C $(CURDIR) describe --always --dirty`."; \
	  echo "Sign-off verdicts: egid `grep -o '"verdict": "[A-Z]*"' $(TOP_SIGNOFF)/report.json | cut -d'"' -f4`," \
	    "egid_tile `grep -o '"verdict": "[A-Z]*"' $(TILE_SIGNOFF)/report.json | cut -d'"' -f4`."; \
	  echo "The kit has one set of RC rules, so each level's SPEF files are identical at the three corners."; \
	  echo "Each mode has one SDC per corner (egid_func_ff.sdc is the functional mode at FF)."; \
	  echo "Its port budgets are resolved against the clock latencies of the copy at that corner," \
	    "so it must be read with the Liberty and SPEF of the same corner."; \
	  echo; \
	  for file in `ls | grep -v '^README.txt$$'`; do \
	    printf '%s  %12s  %s\n' `sha256sum < $$file | cut -c1-64` `stat -c %s $$file` $$file; \
	  done; \
	} > README.txt
	cat $(HANDOFF)/README.txt

# $(1) mode, $(2) corner, $(3) delivered SDC. The mode's own SDC is recorded in a session
# like the sign-off's at that corner, then the delivered one is read from the hand-off views
# of the same corner alone and compared.
handoff_check = rm -f $(HANDOFF_DEV)/$(notdir $(3)).records && \
  $(handoff_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_RECORDS=$(HANDOFF_DEV)/$(notdir $(3)).records \
    HANDOFF_CHECK_SESSION=original openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc_check.tcl && \
  $(handoff_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_RECORDS=$(HANDOFF_DEV)/$(notdir $(3)).records \
    HANDOFF_CHECK_SESSION=delivered sta -no_splash -threads 4 -exit scripts/handoff_sdc_check.tcl

handoff-sdc-check:
	mkdir -p $(HANDOFF_DEV)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check,$$mode,$$corner,$(HANDOFF)/egid_$${mode}_$$corner.sdc) || status=1; \
	  done; \
	done; \
	exit $$status

# The check must fail on the delivered functional SDC at FF with one core hold budget 1 ps later.
handoff-sdc-check-fail:
	mkdir -p $(HANDOFF_DEV)
	perl -pe '$$done ||= s/^(set_input_delay )(\S+)( -clock \[get_clocks clk_core\] -min)/$$1 . ($$2 + 1) . $$3/e' \
	  $(HANDOFF)/egid_func_ff.sdc > $(HANDOFF_DEV)/egid_func_ff_edited.sdc
	! cmp -s $(HANDOFF)/egid_func_ff.sdc $(HANDOFF_DEV)/egid_func_ff_edited.sdc
	! ( $(call handoff_check,func,ff,$(HANDOFF_DEV)/egid_func_ff_edited.sdc) ) > $(HANDOFF_DEV)/check_fail.log 2>&1
	grep -A3 "budget values .*FAIL" $(HANDOFF_DEV)/check_fail.log
	grep -q "min: .* ps in the original, .* ps delivered" $(HANDOFF_DEV)/check_fail.log
	grep "^handoff-sdc-check func ff: FAIL" $(HANDOFF_DEV)/check_fail.log

# edge pin order of the copy
edge-pins:
	python3 scripts/edge_pins.py $(BUILD)/egid/views/egid.lef doc/edge_pins.rst

# The table must fail on a LEF whose east_in_xtal[0] has moved one M4 track north.
edge-pins-fail:
	mkdir -p $(HANDOFF_DEV)
	perl -0pe 's/(PIN east_in_xtal\[0\]\n.*?RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)/$$1 . ($$2 + 0.048) . $$3 . ($$4 + 0.048)/se' \
	  $(BUILD)/egid/views/egid.lef > $(HANDOFF_DEV)/egid_moved_pin.lef
	! cmp -s $(BUILD)/egid/views/egid.lef $(HANDOFF_DEV)/egid_moved_pin.lef
	rm -f $(HANDOFF_DEV)/edge_pins_moved.rst
	! python3 scripts/edge_pins.py $(HANDOFF_DEV)/egid_moved_pin.lef $(HANDOFF_DEV)/edge_pins_moved.rst \
	  > $(HANDOFF_DEV)/edge_pins_fail.log
	cat $(HANDOFF_DEV)/edge_pins_fail.log
	grep -q "FAIL, west_out_xtal\[0\] at .* um, its partner east_in_xtal\[0\] at .* um" $(HANDOFF_DEV)/edge_pins_fail.log
	test ! -e $(HANDOFF_DEV)/edge_pins_moved.rst
