# Tile view against flat timing
# make flat-timing runs the check in its functional sessions. These targets run it
# again on the pin tables that those sessions left, for instance on other views
# (TILE_MODEL_VIEWS=...).
TILE_MODEL_VIEWS ?= $(BUILD)/egid_tile/views

.PHONY: flat-model-check flat-model-check-SS flat-model-check-FF flat-model-check-fail

flat-model-check: flat-model-check-SS flat-model-check-FF

tile_model_run = FLAT_CORNER=$(1) TOP_SIGNOFF=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME) \
  TILE_LIB=$(2) FLAT_PIN_TABLE=$(BUILD)/checks/flat_pins_$(1).tcl MODEL_PIN_REPORT=$(3) \
  sta -threads $(NUM_CORES) -no_splash -exit scripts/tile_model_check.tcl

flat-model-check-SS flat-model-check-FF: flat-model-check-%:
	$(call tile_model_run,$*,$(TILE_MODEL_VIEWS)/egid_tile_$(if $(filter SS,$*),ss,ff).lib,$(BUILD)/checks/tile_model_pins_$*.txt) \
	  > $(BUILD)/checks/tile_model_check_$*.log 2>&1; \
	status=$$?; \
	grep -v '^Warning' $(BUILD)/checks/tile_model_check_$*.log; \
	exit $$status

# The check must fail on a view whose rho_value[11] setup is 15 ps short, and the
# pin's difference must move by exactly that much. Run it after make flat-timing-func-SS.
TILE_MODEL_BAD = $(BUILD)/flatmodel/bad
flat-model-check-fail:
	mkdir -p $(TILE_MODEL_BAD)
	awk '/pin\("rho_value\[11\]"\)/ { inside = 1; print; next } \
	  inside && /pin\(/ { inside = 0 } \
	  inside && /timing_type/ { setup = /setup_rising/ } \
	  inside && setup && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	    moved = ""; for (i = 1; i <= count; i++) moved = moved (i > 1 ? ", " : "") sprintf("%.5f", value[i] - 15); \
	    $$0 = substr($$0, 1, RSTART) moved substr($$0, RSTART + RLENGTH - 1) } \
	  { print }' $(TILE_MODEL_VIEWS)/egid_tile_ss.lib > $(TILE_MODEL_BAD)/egid_tile_ss.lib
	test "$$(diff $(TILE_MODEL_VIEWS)/egid_tile_ss.lib $(TILE_MODEL_BAD)/egid_tile_ss.lib | grep -c '^>')" = 2
	-$(call tile_model_run,SS,$(TILE_MODEL_VIEWS)/egid_tile_ss.lib,$(TILE_MODEL_BAD)/good_pins_SS.txt) > $(TILE_MODEL_BAD)/good_SS.log 2>&1
	! $(call tile_model_run,SS,$(TILE_MODEL_BAD)/egid_tile_ss.lib,$(TILE_MODEL_BAD)/bad_pins_SS.txt) > $(TILE_MODEL_BAD)/bad_SS.log 2>&1
	grep '^rho_value SS setup .* FAIL$$' $(TILE_MODEL_BAD)/bad_SS.log
	good=$$(awk '$$1 == 0 && $$2 == "rho_value[11]" { print $$5 }' $(TILE_MODEL_BAD)/good_pins_SS.txt); \
	bad=$$(awk '$$1 == 0 && $$2 == "rho_value[11]" { print $$5 }' $(TILE_MODEL_BAD)/bad_pins_SS.txt); \
	echo "tile 0 rho_value[11]: $$good ps on the view, $$bad ps on the bad view"; \
	awk -v good="$$good" -v bad="$$bad" 'BEGIN { exit !(good != "" && bad != "" && bad - good > 14.9 && bad - good < 15.1) }'
