# Clock tree, routing and the final layout

CTS_DIR := $(BUILD)/$(TOP)/cts
ROUTE_DIR := $(BUILD)/$(TOP)/route
FINAL_DIR := $(BUILD)/$(TOP)/final
ROUTE_COMMON := flow/corners.tcl flow/settings.tcl flow/clock_report.tcl $(LAYOUT_SDC) $(SHIFT_SDC)

# clock tree bounds in ps
CTS_MAX_SKEW := 30
CTS_MAX_SLEW := 60

# Every stage from the tree on runs on 8 threads.
$(CTS_DIR)/% $(ROUTE_DIR)/% $(FINAL_DIR)/%: private PNR_THREADS := 8

# Run script $(1) on the database $(2) into folder $(3), with the log $(4) and more settings $(5).
define route_stage
	@mkdir -p $(3)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) START_DB=$(2) RESULTS_DIR=$(3) $(5) \
	  $(call pnr_stage,$(1),$(4))
endef

$(CTS_DIR)/5_cts.odb: flow/cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/4_place.odb
	$(call route_stage,flow/cts.tcl,$(LAYOUT_DIR)/4_place.odb,$(CTS_DIR),$(CTS_DIR)/5_cts.log,CTS_ARGS="$(CTS_ARGS)")

$(ROUTE_DIR)/6_global_route.odb: flow/route.tcl $(ROUTE_COMMON) $(CTS_DIR)/5_cts.odb
	$(call route_stage,flow/route.tcl,$(CTS_DIR)/5_cts.odb,$(ROUTE_DIR),$(ROUTE_DIR)/6_global_route.log,CLOCK_TREE_BUILT=1 ROUTE_STEP=global)

$(ROUTE_DIR)/7_route.odb: flow/route.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/6_global_route.odb
	$(call route_stage,flow/route.tcl,$(ROUTE_DIR)/6_global_route.odb,$(ROUTE_DIR),$(ROUTE_DIR)/7_route.log,CLOCK_TREE_BUILT=1 ROUTE_STEP=detailed)

.PHONY: cts global-route route

cts: $(CTS_DIR)/5_cts.odb ## clock trees, with setup and hold repaired at both corners

global-route: $(ROUTE_DIR)/6_global_route.odb ## global routes, repaired on their wires

route: $(ROUTE_DIR)/7_route.odb ## detailed routes on M2 to M7, timed on extracted wires

$(FINAL_DIR)/glb.odb: flow/finish.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/7_route.odb
	$(call route_stage,flow/finish.tcl,$(ROUTE_DIR)/7_route.odb,$(FINAL_DIR),$(FINAL_DIR)/8_finish.log,CLOCK_TREE_BUILT=1)

# The finish stage writes these with the database. The empty recipe makes make read their new
# dates, so that the GDS and the views follow a finish that ran in the same make.
$(FINAL_DIR)/glb.def $(FINAL_DIR)/glb.v: $(FINAL_DIR)/glb.odb
	@:

# Merge the cell layouts into the routed DEF. The memories have no layout in the kit and stay empty.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
merge_gds = $(PYTHON) flow/merge_gds.py --def $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
  --allow-empty 'fake.*' --out $(2) 2>&1 | tee $(dir $(2))merge_gds.log

$(FINAL_DIR)/glb.gds: flow/merge_gds.py $(FINAL_DIR)/glb.def
	$(call merge_gds,$(FINAL_DIR)/glb.def,$@)

# congestion map of the global routes, from the router's own guides
ROUTING_ADJUSTMENT = $(shell sed -n 's/^set routing_adjustment //p' flow/settings.tcl)
$(ROUTE_DIR)/congestion.png: flow/congestion_map.py $(ROUTE_DIR)/6_global_route.odb
	$(PYTHON) flow/congestion_map.py --def $(ROUTE_DIR)/6_global_route.def --guides $(ROUTE_DIR)/6_global_route.guide \
	  $(addprefix --lef ,$(MACRO_LEFS)) --adjustment $(ROUTING_ADJUSTMENT) --png $@ | tee $(ROUTE_DIR)/congestion_map.txt

# OpenROAD draws the final layout from the DEF, since the router draws none
$(FINAL_DIR)/glb.png: flow/picture.tcl flow/settings.tcl $(FINAL_DIR)/glb.def
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/glb.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: finish gds layout-pictures

finish: $(FINAL_DIR)/glb.odb ## fill, and the final database, DEF, netlist and parasitics

gds: $(FINAL_DIR)/glb.gds ## GDS of the final layout, merged with the cell layouts

layout-pictures: $(ROUTE_DIR)/congestion.png $(FINAL_DIR)/glb.png ## congestion map of the global routes and picture of the final layout
