# Constraint coverage and slack by path group

CONSTRAINT_MODES := func shift
CONSTRAINT_SDC_func := $(FUNC_SDC)
CONSTRAINT_SDC_shift := $(SHIFT_SDC)

# Endpoints that a path delay bound alone may time, as glob patterns of pin names, in each mode.
# None is left since the shift constraints give the reset ports a budget on both clocks.
CONSTRAINT_BOUNDED_func ?=
CONSTRAINT_BOUNDED_shift ?=

# Check the placed netlist with ideal clocks unless given a routed one and its wires.
CONSTRAINTS_NETLIST ?= $(BUILD)/$(TOP)/place/$(TOP).v
CONSTRAINTS_SPEF ?=
CONSTRAINTS_CORNER ?= SS
CONSTRAINTS_STAGE := $(notdir $(patsubst %/,%,$(dir $(CONSTRAINTS_NETLIST))))
CONSTRAINTS_CHECK_DIR ?= $(BUILD)/$(TOP)/constraints_check/$(CONSTRAINTS_STAGE)

# Fail on a missing netlist or SPEF. The checks time what stands and never start synthesis or
# layout, so they run on every call.
define constraints_inputs
	@test -f $(1) || { echo "$(3) FAIL: no netlist $(1)"; exit 1; }
	@test -z "$(2)" || test -f $(2) || { echo "$(3) FAIL: no SPEF $(2)"; exit 1; }
endef

# Count unclocked registers, unconstrained endpoints and paths from input to output through no
# register in mode $(1). The verdict is written only when all counts are zero.
define constraints_check_rule
$(CONSTRAINTS_CHECK_DIR)/$(1)/verdict.txt: scripts/check_constraints.tcl $(CONSTRAINT_SDC_$(1)) \
    $(call timer_libs,$(CONSTRAINTS_CORNER)) check-netlists
	$(call constraints_inputs,$(CONSTRAINTS_NETLIST),$(CONSTRAINTS_SPEF),constraints check)
	@rm -f $$@
	@mkdir -p $$(@D)
	@echo "constraints check: $(1) on $(CONSTRAINTS_NETLIST)"
	TIMER_LIBS="$(call timer_libs,$(CONSTRAINTS_CORNER))" CHECK_NETLIST=$(CONSTRAINTS_NETLIST) CHECK_SPEF=$(CONSTRAINTS_SPEF) \
	  CHECK_MODE=$(1) CHECK_SDC=$(CONSTRAINT_SDC_$(1)) CHECK_BOUNDED='$(CONSTRAINT_BOUNDED_$(1))' CHECK_CORNER=$(CONSTRAINTS_CORNER) CHECK_RESULT=$$(@D)/counts.txt \
	  sta -no_init -exit scripts/check_constraints.tcl > $$(@D)/check.log 2>&1 \
	  || { grep -E '^constraints|Error' $$(@D)/check.log | tail -20; exit 1; }
	@grep -E '^constraints' $$(@D)/check.log | tail -3
	@grep 'PASS' $$(@D)/check.log > $$@
endef
$(foreach mode,$(CONSTRAINT_MODES),$(eval $(call constraints_check_rule,$(mode))))

.PHONY: constraints-check timing-groups

constraints-check: $(foreach mode,$(CONSTRAINT_MODES),$(CONSTRAINTS_CHECK_DIR)/$(mode)/verdict.txt) ## every register clocked and every endpoint constrained in both modes, on CONSTRAINTS_NETLIST (and CONSTRAINTS_SPEF)

# slack by path group of a routed netlist in each mode and corner
TIMING_GROUPS_NETLIST ?= $(BUILD)/$(TOP)/final/$(TOP).v
TIMING_GROUPS_SPEF ?= $(BUILD)/$(TOP)/final/$(TOP).spef
TIMING_GROUPS_CORNERS := SS FF
TIMING_GROUPS_DIR ?= $(BUILD)/$(TOP)/timing_groups

define timing_groups_rule
$(TIMING_GROUPS_DIR)/$(1)_$(2).csv: scripts/timing_groups.tcl $(CONSTRAINT_SDC_$(1)) $(call timer_libs,$(2)) check-netlists
	$(call constraints_inputs,$(TIMING_GROUPS_NETLIST),$(TIMING_GROUPS_SPEF),timing groups)
	@mkdir -p $$(@D)
	TIMER_LIBS="$(call timer_libs,$(2))" TIMING_NETLIST=$(TIMING_GROUPS_NETLIST) TIMING_SPEF=$(TIMING_GROUPS_SPEF) \
	  TIMING_MODE=$(1) TIMING_SDC=$(CONSTRAINT_SDC_$(1)) TIMING_CORNER=$(2) TIMING_RESULT=$$@ \
	  sta -no_init -exit scripts/timing_groups.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { grep -E '^timing groups|Error' $$(@D)/$(1)_$(2).log | tail -20; exit 1; }
	@grep -E '^timing groups' $$(@D)/$(1)_$(2).log
endef
$(foreach mode,$(CONSTRAINT_MODES),$(foreach corner,$(TIMING_GROUPS_CORNERS),$(eval $(call timing_groups_rule,$(mode),$(corner)))))

timing-groups: $(foreach mode,$(CONSTRAINT_MODES),$(foreach corner,$(TIMING_GROUPS_CORNERS),$(TIMING_GROUPS_DIR)/$(mode)_$(corner).csv)) ## setup and hold by clock, port group and reset, and the Gray pointers' spread, of TIMING_GROUPS_NETLIST

# scan_en against the shift period, which the shift constraints hold at 1
SCAN_ENABLE_NETLIST ?= $(BUILD)/$(TOP)/final/$(TOP).v
SCAN_ENABLE_SPEF ?= $(BUILD)/$(TOP)/final/$(TOP).spef
SCAN_ENABLE_DIR ?= $(BUILD)/$(TOP)/scan_enable

define scan_enable_rule
$(SCAN_ENABLE_DIR)/$(1).csv: scripts/scan_enable.tcl $(SHIFT_SDC) $(call timer_libs,$(1)) check-netlists
	$(call constraints_inputs,$(SCAN_ENABLE_NETLIST),$(SCAN_ENABLE_SPEF),scan enable)
	@test -n "$(SCAN_ENABLE_SPEF)" || { echo "scan enable FAIL: no SPEF given"; exit 1; }
	@mkdir -p $$(@D)
	TIMER_LIBS="$(call timer_libs,$(1))" TIMING_NETLIST=$(SCAN_ENABLE_NETLIST) TIMING_SPEF=$(SCAN_ENABLE_SPEF) \
	  TIMING_SDC=$(SHIFT_SDC) TIMING_CORNER=$(1) TIMING_RESULT=$$@ \
	  sta -no_init -exit scripts/scan_enable.tcl > $$(@D)/$(1).log 2>&1 \
	  || { grep -E '^scan enable|Error' $$(@D)/$(1).log | tail -20; rm -f $$@; exit 1; }
	@grep -E '^scan enable' $$(@D)/$(1).log
endef
$(foreach corner,SS FF,$(eval $(call scan_enable_rule,$(corner))))

.PHONY: scan-enable

scan-enable: $(SCAN_ENABLE_DIR)/SS.csv $(SCAN_ENABLE_DIR)/FF.csv ## setup and hold of scan_en at the SE pins of the scan flops and clock gates of SCAN_ENABLE_NETLIST, against the shift period
