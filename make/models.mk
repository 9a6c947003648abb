# Timing views of the copy and their agreement with sign-off

# Hand-off views
# Both modes' arcs, from the copy's own view SDC, timed as sign-off times them
# (write_liberty.tcl, VIEW_SIGNOFF).
top_view_sdc = VIEW_SDC=$(CURDIR)/flow/egid/view.sdc VIEW_SIGNOFF=1

MODEL_WORK = $(BUILD)/models
MODEL_VIEWS ?= $(BUILD)/egid/views
MODEL_TILE_VIEWS ?= $(BUILD)/egid_tile/views
MODEL_CORNERS = SS TT FF
MODEL_CHECK = $(BUILD)/checks/model_agreement

.PHONY: model-views model-agreement model-agreement-fail $(addprefix model-agreement-,$(MODEL_CORNERS))

# Views of the routed copy in a folder of their own, beside the hand-off views. The
# flow's run pipes openroad into tee, so a failed session shows only in its log.
model_run = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/egid/config.mk \
  WORK_HOME=$(MODEL_WORK) RESULTS_DIR=$(TOP_LAYOUT) LOG_DIR=$(MODEL_WORK)/logs \
  REPORTS_DIR=$(MODEL_WORK)/reports OBJECTS_DIR=$(MODEL_WORK)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' TILE_VIEWS=$(MODEL_TILE_VIEWS) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_liberty.tcl VIEW_STAGE=6_final $(top_view_sdc)

define model_view
	$(model_run) RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1)
	! grep -E "^(\[ERROR|Error)" $(MODEL_WORK)/logs/views_$(1).log
	test -s $(MODEL_WORK)/views/egid_$(1).lib

endef

model-views:
	rm -f $(MODEL_WORK)/views/egid_*.lib
	$(foreach corner,ss tt ff,$(call model_view,$(corner)))

# Port timing of the view against the routed copy at one corner, each mode and side in
# a session of its own: the layout from its sign-off netlist and parasitics with the
# tiles' views, the view in a wrapper, both under the mode's SDC. A session that stops
# leaves its FAIL line and fails the check.
model_check = rm -rf $(1) && mkdir -p $(1) && \
  for mode in func shift; do for side in layout view; do \
    MODEL_SIDE=$$side MODEL_MODE=$$mode MODEL_CORNER=$(2) MODEL_OUT=$(1)/$${side}_$${mode}.tsv \
    MODEL_VIEW=$(3)/egid_$(call model_lower,$(2)).lib FLOW_HOME=$(FLOW_HOME) \
    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_VIEWS=$(MODEL_TILE_VIEWS) \
    sta -no_splash -exit scripts/model_agreement.tcl > $(1)/$${side}_$${mode}.log 2>&1 \
    || { grep "^FAIL" $(1)/$${side}_$${mode}.log; exit 1; }; \
  done; done && \
  python3 scripts/model_agreement.py $(1) $(2)
model_lower = $(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff))

model-agreement: top-views
	$(MAKE) --no-print-directory -k $(addprefix model-agreement-,$(MODEL_CORNERS))

$(addprefix model-agreement-,$(MODEL_CORNERS)): model-agreement-%:
	mkdir -p $(BUILD)/checks
	( $(call model_check,$(MODEL_CHECK)/$*,$*,$(MODEL_VIEWS)) ) > $(BUILD)/checks/model_agreement_$*.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/model_agreement_$*.log; exit $$status

# The check must fail on a view whose xtal_valid setup values are 15 ps larger.
MODEL_BAD = $(MODEL_CHECK)/moved_arc

model-agreement-fail:
	mkdir -p $(MODEL_BAD)/view
	perl -0pe 's/(pin\("xtal_valid"\) \{.*?timing_type : setup_rising;\n.*?values\(")([-0-9.]+)(".*?values\(")([-0-9.]+)/$$1 . ($$2 + 15) . $$3 . ($$4 + 15)/se' \
	  $(MODEL_VIEWS)/egid_ss.lib > $(MODEL_BAD)/view/egid_ss.lib
	! cmp -s $(MODEL_VIEWS)/egid_ss.lib $(MODEL_BAD)/view/egid_ss.lib
	! ( $(call model_check,$(MODEL_BAD)/SS,SS,$(MODEL_BAD)/view) ) > $(MODEL_BAD)/check.log 2>&1
	grep -q "^FAIL SS xtal_valid func setup: view differs by -15" $(MODEL_BAD)/check.log
	grep -q "^model agreement SS: .* FAIL$$" $(MODEL_BAD)/check.log
	grep "xtal_valid\|^model agreement" $(MODEL_BAD)/check.log
