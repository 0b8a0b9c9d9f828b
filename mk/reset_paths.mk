# Reset budgets and port-to-port paths

# Time the synthesized and placed netlists of this build unless given others, and the final
# layout with its own parasitics.
RESET_PATHS_SYNTH ?= $(SYNTH_NETLIST)
RESET_PATHS_PLACED ?= $(LAYOUT_DIR)/4_place.def
RESET_PATHS_ROUTED ?= $(BUILD)/$(TOP)/final/$(TOP).def
RESET_PATHS_SPEF ?= $(BUILD)/$(TOP)/final/$(TOP).spef
RESET_PATHS_DIR ?= $(BUILD)/$(TOP)/reset_paths

# Each reset must leave the top at least the bound that constraints/glb_views_resets.sdc hands it.
RESET_PATHS_MIN_BUDGET := 500

# Time design $(1) (PATHS_NETLIST or PATHS_DEF) in mode $(2) with SDC $(3) into log $(4). The
# assertion through the asynchronous set pins is timed in func mode, where it is the reset's path.
define reset_paths_run
	@mkdir -p $(RESET_PATHS_DIR)
	@echo "reset paths: $(2) on $(lastword $(subst =, ,$(1)))"
	PLATFORM_DIR=$(PLATFORM_DIR) TIMER_LIBS="$(call timer_libs,SS)" PATHS_MODE=$(2) PATHS_SDC=$(3) PATHS_MIN_BUDGET=$(RESET_PATHS_MIN_BUDGET) \
	  PATHS_ASYNC_ARCS=$(if $(filter func,$(2)),1,0) $(1) openroad -no_init -no_splash -exit scripts/reset_paths.tcl > $(4) 2>&1 \
	  || { grep -E "^reset paths: FAIL" $(4) | head -8; grep -E "^RESET PATHS|Error" $(4); exit 1; }
	@grep -E "^reset paths: .* (left to the top|slack|not judged)|^RESET PATHS" $(4)
endef

.PHONY: reset-paths

reset-paths: $(RESET_PATHS_SYNTH) $(RESET_PATHS_PLACED) scripts/reset_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(call timer_libs,SS) ## room left to the top on each reset pin, and no path from an input to an output, on the synthesized and placed netlists (RESET_PATHS_SYNTH, RESET_PATHS_PLACED)
	$(call reset_paths_run,PATHS_NETLIST=$(RESET_PATHS_SYNTH),func,$(FUNC_SDC),$(RESET_PATHS_DIR)/synth_func.log)
	$(call reset_paths_run,PATHS_NETLIST=$(RESET_PATHS_SYNTH),shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/synth_shift.log)
	$(call reset_paths_run,PATHS_DEF=$(RESET_PATHS_PLACED),func,$(FUNC_SDC),$(RESET_PATHS_DIR)/place_func.log)
	$(call reset_paths_run,PATHS_DEF=$(RESET_PATHS_PLACED),shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/place_shift.log)

.PHONY: reset-paths-routed

reset-paths-routed: $(RESET_PATHS_ROUTED) scripts/reset_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(call timer_libs,SS) ## the same on the final layout, with its clock trees and extracted parasitics (RESET_PATHS_ROUTED, RESET_PATHS_SPEF)
	@test -f $(RESET_PATHS_SPEF) || { echo "reset paths FAIL: no SPEF $(RESET_PATHS_SPEF)"; exit 1; }
	$(call reset_paths_run,PATHS_DEF=$(RESET_PATHS_ROUTED) PATHS_SPEF=$(RESET_PATHS_SPEF),func,$(FUNC_SDC),$(RESET_PATHS_DIR)/route_func.log)
	$(call reset_paths_run,PATHS_DEF=$(RESET_PATHS_ROUTED) PATHS_SPEF=$(RESET_PATHS_SPEF),shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/route_shift.log)

# reset setup, hold and request settling of a routed netlist in each mode and corner
RESET_TIMING_NETLIST ?= $(BUILD)/$(TOP)/final/$(TOP).v
RESET_TIMING_SPEF ?= $(BUILD)/$(TOP)/final/$(TOP).spef
RESET_TIMING_CORNERS := SS FF
RESET_TIMING_DIR ?= $(BUILD)/$(TOP)/reset_timing

# The root must take a port that falls this long before an edge at the clock port, as the
# interface states it.
RESET_SETUP_TIME := 500

define reset_timing_rule
$(RESET_TIMING_DIR)/$(1)_$(2).csv: scripts/reset_timing.tcl $(CONSTRAINT_SDC_$(1)) $(call timer_libs,$(2)) check-netlists
	$(call constraints_inputs,$(RESET_TIMING_NETLIST),$(RESET_TIMING_SPEF),reset timing)
	@test -n "$(RESET_TIMING_SPEF)" || { echo "reset timing FAIL: no SPEF given"; exit 1; }
	@mkdir -p $$(@D)
	TIMER_LIBS="$(call timer_libs,$(2))" TIMING_NETLIST=$(RESET_TIMING_NETLIST) TIMING_SPEF=$(RESET_TIMING_SPEF) \
	  TIMING_MODE=$(1) TIMING_SDC=$(CONSTRAINT_SDC_$(1)) TIMING_CORNER=$(2) TIMING_RESULT=$$@ TIMING_SETUP_LIMIT=$(RESET_SETUP_TIME) \
	  sta -no_init -exit scripts/reset_timing.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { grep -E '^reset timing|Error' $$(@D)/$(1)_$(2).log | tail -20; rm -f $$@; exit 1; }
	@grep -E '^reset timing' $$(@D)/$(1)_$(2).log
endef
$(foreach mode,$(CONSTRAINT_MODES),$(foreach corner,$(RESET_TIMING_CORNERS),$(eval $(call reset_timing_rule,$(mode),$(corner)))))

.PHONY: reset-timing

reset-timing: $(foreach mode,$(CONSTRAINT_MODES),$(foreach corner,$(RESET_TIMING_CORNERS),$(RESET_TIMING_DIR)/$(mode)_$(corner).csv)) ## reset setup and hold times at the requests, roots and copies, and the settling slack of the requests, of RESET_TIMING_NETLIST
