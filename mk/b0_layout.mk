# B0 layout in the A0 floorplan

# B0 runs the A0 flow in its own build folder on the patched RTL. Its floorplan stage reads
# the outline, rows, tracks, pins and macro places of the A0 floorplan instead of making them.
A0_FLOORPLAN_DEF := $(BUILD)/$(TOP)/place/1_floorplan.def
B0_FLOORPLAN_DEF := $(B0_DIR)/a0_floorplan.def
B0_MAKE = $(MAKE) BUILD=$(B0_DIR) RTL_FILES="$(B0_RTL_FILES)" FLOORPLAN_STEP=floorplan_frozen \
  FLOORPLAN_DEF=$(B0_FLOORPLAN_DEF) FLOORPLAN_REVISION=B0 FLOORPLAN_REFERENCE=$(BUILD)/$(TOP)/final/$(TOP).def

.PHONY: b0-place b0-gds b0-signoff-command b0-views b0-views-check

$(A0_FLOORPLAN_DEF): $(BUILD)/$(TOP)/place/1_floorplan.odb ;

# Keep only the macros of the A0 floorplan, since the B0 netlist names its cells otherwise.
$(B0_FLOORPLAN_DEF): scripts/floorplan_def.py $(A0_FLOORPLAN_DEF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/floorplan_def.py $(A0_FLOORPLAN_DEF) $@ $(addprefix --macro ,$(MACROS))

b0-place: $(B0_DIR)/design.json $(B0_FLOORPLAN_DEF) ## place B0 in the A0 floorplan and hold it to the B0 targets
	$(B0_MAKE) place check-floorplan

b0-gds: $(B0_DIR)/design.json $(B0_FLOORPLAN_DEF) ## B0 to GDS in the A0 floorplan
	$(B0_MAKE) gds layout-pictures

b0-signoff-command: ## the sign-off command on the built B0 layout, against the A0 final database
	signoff run signoff/glb_b0.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

b0-views: $(B0_DIR)/design.json ## hand-off views of the built B0
	$(B0_MAKE) views

b0-views-check: $(B0_DIR)/design.json ## hand-off views of the built B0, read back and timed against its routed block
	$(B0_MAKE) views-check
