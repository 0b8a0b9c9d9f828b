# Gather line buffer

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := glb
PYTHON ?= python3
THREADS := 4
BUILD := build

# design sources, in the order of the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/glb_func.sdc
SHIFT_SDC := constraints/glb_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# kit views: LVT and SLVT cells at the slow and fast corners, then the memories, which have a typical view only
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
MACROS := fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)
FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)

# Give the project's own timer sessions copies of the sequential cells whose clock gates carry no
# when on CLK to GCLK. With scan_en held at 1, OpenSTA otherwise drops the gate's unconditional arc
# and passes no rising edge to the registers behind it, which the router and sign-off both clock.
TIMER_LIB_DIR := $(BUILD)/liberty
timer_libs = $(subst $(LIB_DIR)/asap7sc7p5t_SEQ_,$(TIMER_LIB_DIR)/asap7sc7p5t_SEQ_,$(call cell_libs,LVT,$(1)) \
  $(call cell_libs,SLVT,$(1))) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Synthesis leaves out the weakest drives and latches, and maps to plain flops that have a scan twin.
# The layout swaps in the scan flops itself.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*

# synthesis results
SYNTH_DIR := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIZING_DIR := $(BUILD)/$(TOP)/sizing
SIZING_VALUES := 8 10 12

# equivalence folders; SCAN_NETLIST is the placed netlist with its chains stitched
EQUIV_DIR := $(BUILD)/$(TOP)/equiv/synth
EQUIV_SCAN_DIR := $(BUILD)/$(TOP)/equiv/scan
SCAN_NETLIST ?= $(BUILD)/$(TOP)/place/$(TOP).v

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# cell counts of a netlist
count_command = $(PYTHON) scripts/count_cells.py $(1) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --json $(2)

%/counts.json: %/$(TOP).v scripts/count_cells.py
	$(call count_command,$<,$@) | tee $(@D)/counts.txt

.PHONY: help synth equiv equiv-scan sizing

help: ## list the targets
	@echo "Targets of the gather line buffer:"
	@grep -h -E '^[a-zA-Z0-9_-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([^:]+):.*## (.*)/  \1|\2/' | column -t -s '|'

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.json ## synthesize the block and count its cells

equiv: $(EQUIV_DIR)/verdict.txt ## prove the synthesized netlist equal to the RTL

equiv-scan: $(EQUIV_SCAN_DIR)/verdict.txt ## prove SCAN_NETLIST equal to the RTL, with scan_en low

# Copy the parameter package with another in-flight entry count, and stop if the count is not found.
$(SIZING_DIR)/inflight%/glb_pkg.sv: rtl/glb_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int INFLIGHT_PER_BANK = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'INFLIGHT_PER_BANK = $*;' $@

sizing: $(foreach value,$(SIZING_VALUES),$(SIZING_DIR)/inflight$(value)/counts.json) ## logic cells at each in-flight entry count
	@for value in $(SIZING_VALUES); do \
	  printf "INFLIGHT_PER_BANK %2s: " $$value; \
	  $(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1])); print("%d logic cells, %d registers, %.0f um2 of cells" % (f["logic_cells"], f["registers"], f["cell_area_um2"]))' \
	    $(SIZING_DIR)/inflight$$value/counts.json; \
	done
