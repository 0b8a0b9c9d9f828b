# Reset budgets and port-to-port paths

RESET_PATHS_DIR := $(BUILD)/$(TOP)/reset_paths

# Each reset must leave the top at least the bound that constraints/glb_views_resets.sdc hands it.
RESET_PATHS_MIN_BUDGET := 500

# Time design $(1) (PATHS_NETLIST or PATHS_DEF) in mode $(2) with SDC $(3) into log $(4).
define reset_paths_run
	@mkdir -p $(RESET_PATHS_DIR)
	@echo "reset paths: $(2) on $(lastword $(subst =, ,$(1)))"
	PLATFORM_DIR=$(PLATFORM_DIR) TIMER_LIBS="$(call timer_libs,SS)" PATHS_MODE=$(2) PATHS_SDC=$(3) PATHS_MIN_BUDGET=$(RESET_PATHS_MIN_BUDGET) \
	  PATHS_ASYNC_ARCS=1 $(1) openroad -no_init -no_splash -exit scripts/reset_paths.tcl > $(4) 2>&1 \
	  || { grep -E "^reset paths: FAIL" $(4) | head -8; grep -E "^RESET PATHS|Error" $(4); exit 1; }
	@grep -E "^reset paths: .* left to the top|^RESET PATHS" $(4)
endef

.PHONY: reset-paths

reset-paths: $(SYNTH_NETLIST) $(LAYOUT_DIR)/4_place.odb scripts/reset_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(call timer_libs,SS) ## room left to the top on each reset pin, and no path from an input to an output, on the synthesized and placed netlists
	$(call reset_paths_run,PATHS_NETLIST=$(SYNTH_NETLIST),func,$(FUNC_SDC),$(RESET_PATHS_DIR)/synth_func.log)
	$(call reset_paths_run,PATHS_NETLIST=$(SYNTH_NETLIST),shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/synth_shift.log)
	$(call reset_paths_run,PATHS_DEF=$(LAYOUT_DIR)/4_place.def,func,$(FUNC_SDC),$(RESET_PATHS_DIR)/place_func.log)
	$(call reset_paths_run,PATHS_DEF=$(LAYOUT_DIR)/4_place.def,shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/place_shift.log)

.PHONY: reset-paths-routed

reset-paths-routed: $(BUILD)/$(TOP)/final/$(TOP).odb scripts/reset_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(call timer_libs,SS) ## the same on the final layout, with its clock trees and extracted parasitics
	$(call reset_paths_run,PATHS_DEF=$(BUILD)/$(TOP)/final/$(TOP).def PATHS_SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef,func,$(FUNC_SDC),$(RESET_PATHS_DIR)/route_func.log)
	$(call reset_paths_run,PATHS_DEF=$(BUILD)/$(TOP)/final/$(TOP).def PATHS_SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef,shift,$(SHIFT_SDC),$(RESET_PATHS_DIR)/route_shift.log)
