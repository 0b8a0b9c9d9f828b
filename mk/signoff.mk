# Sign-off of A0 and B0 from a clean checkout

SIGNOFF_JOBS ?= 8
FINAL_NETLIST := $(BUILD)/$(TOP)/final/$(TOP).v

.PHONY: signoff signoff-command signoff-own b0-signoff-own

signoff: ## rebuild A0 and B0 to GDS, then run the sign-off command and the project's own checks on both
	$(MAKE) gds layout-pictures
	$(MAKE) b0-gds
	@status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) b0-signoff-command || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) b0-signoff-own || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed; see above"; fi; \
	exit $$status

signoff-command: ## the sign-off command on the built A0 layout
	signoff run signoff/glb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

# The scan and reset checks read the routed netlist; the floorplan check reads the placement.
signoff-own: ## the project's own checks on the built A0 layout
	$(MAKE) scan-check reset-check reset-crossing-check SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-floorplan FLOORPLAN_ROUTED=$(BUILD)/$(TOP)/final/$(TOP).def

b0-signoff-own: $(B0_DIR)/design.json ## the project's own checks on the built B0 layout
	$(B0_MAKE) scan-check reset-check reset-crossing-check SCAN_NETLIST=$(B0_DIR)/$(TOP)/final/$(TOP).v
	$(B0_MAKE) check-floorplan FLOORPLAN_ROUTED=$(B0_DIR)/$(TOP)/final/$(TOP).def
