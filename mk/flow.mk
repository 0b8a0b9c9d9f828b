# Layout stages

LAYOUT_DIR := $(BUILD)/$(TOP)/place
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_FILE=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) RESULTS_DIR=$(LAYOUT_DIR) $(if $(FLOORPLAN_DEF),FLOORPLAN_DEF=$(FLOORPLAN_DEF)) \
  PIN_ORDER_FILE=$(PIN_ORDER_FILE)
LAYOUT_COMMON := flow/run.tcl flow/setup.tcl flow/settings.tcl $(LAYOUT_SDC)

# Run steps $(2) as stage $(1), from the database of stage $(3); without a stage name
# nothing is written but the log.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) FLOW_STEPS="$(2)" $(if $(1),STAGE=$(1)) $(if $(3),START_DB=$(LAYOUT_DIR)/$(3).odb) \
	  $(call pnr_stage,flow/run.tcl,$(LAYOUT_DIR)/$(or $(1),$(lastword $(2))).log)
endef

# B0 sets FLOORPLAN_STEP and FLOORPLAN_DEF to start from the A0 floorplan.
FLOORPLAN_STEP ?= floorplan
FLOORPLAN_DEF ?=
FLOORPLAN_REVISION ?= A0

# The pins stand as the committed pin order gives them; PIN_ORDER_FILE= places them afresh.
PIN_ORDER_FILE ?= doc/glb_pin_order.csv

$(LAYOUT_DIR)/1_floorplan.odb: flow/$(FLOORPLAN_STEP).tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(FLOORPLAN_DEF) $(PIN_ORDER_FILE)
	$(call layout_stage,1_floorplan,$(FLOORPLAN_STEP))

$(LAYOUT_DIR)/2_grid.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,2_grid,pdn,1_floorplan)

$(LAYOUT_DIR)/3_scan.odb: flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_grid.odb
	$(call layout_stage,3_scan,scan,2_grid)

$(LAYOUT_DIR)/4_place.odb: flow/place.tcl flow/scan_chains.tcl flow/scan_common.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan.odb
	$(call layout_stage,4_place,place,3_scan)

$(LAYOUT_DIR)/$(TOP).v: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/congestion.rpt: flow/congestion.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_place.odb
	$(call layout_stage,,congestion,4_place)

# OpenROAD draws the picture from the DEF, since the router draws none
$(LAYOUT_DIR)/$(TOP)_place.png: flow/picture.tcl flow/settings.tcl $(LAYOUT_DIR)/4_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: floorplan grid scan place congestion picture outline check-floorplan

floorplan: $(LAYOUT_DIR)/1_floorplan.odb ## macros, pins, rows and taps

grid: $(LAYOUT_DIR)/2_grid.odb ## power grid

scan: $(LAYOUT_DIR)/3_scan.odb ## scan flops in place of the plain flops

place: $(LAYOUT_DIR)/4_place.odb ## placement with stitched scan chains, timed at the slow corner

congestion: $(LAYOUT_DIR)/congestion.rpt ## global routes of the placement

picture: $(LAYOUT_DIR)/$(TOP)_place.png ## picture of the placement

outline: $(LAYOUT_NETLIST) ## outline that the netlist needs at the target utilization
	$(call layout_stage,,scan outline)

# B0 sets FLOORPLAN_REFERENCE to the A0 final DEF; FLOORPLAN_ROUTED adds the routed chains.
FLOORPLAN_REFERENCE ?=
FLOORPLAN_ROUTED ?=

check-floorplan: $(LAYOUT_DIR)/4_place.odb $(FLOORPLAN_REFERENCE) $(FLOORPLAN_ROUTED) ## hold the placement to the floorplan and scan targets
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --netlist $(LAYOUT_DIR)/3_scan.def --placed $(LAYOUT_DIR)/4_place.def --settings flow/settings.tcl \
	  --revision $(FLOORPLAN_REVISION) --sdc $(FUNC_SDC) --sdc $(SHIFT_SDC) \
	  $(addprefix --reference ,$(FLOORPLAN_REFERENCE)) $(addprefix --routed ,$(FLOORPLAN_ROUTED))
