# Sign-off of A0, B0 and B1 from a clean checkout

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOG_DIR := $(BUILD)/signoff-logs
FINAL_NETLIST := $(BUILD)/$(TOP)/final/$(TOP).v

.PHONY: signoff signoff-command signoff-own b0-signoff-own

# Each sign-off starts as soon as its revision and views are built, so that the A0 sign-off runs
# while B0 is built and the two then run side by side. One whole sign-off of A0 peaked at 21 GB
# of the machine's 47 with the B0 build beside it, so B1, which its ECO stage builds on the
# rebuilt B0 while those two run, starts its sign-off only once that of A0 has ended: no more
# than two sign-offs run at once.
signoff: ## rebuild A0 and B0 to GDS with their views and B1 by its ECO on the rebuilt B0, then run the sign-off command and the project's own checks on all three
	@mkdir -p $(SIGNOFF_LOG_DIR)
	$(MAKE) gds layout-pictures views
	@status=0; start=$$SECONDS; \
	echo "signoff: A0 sign-off started, log $(SIGNOFF_LOG_DIR)/glb.log"; \
	$(MAKE) signoff-command > $(SIGNOFF_LOG_DIR)/glb.log 2>&1 & a0_command=$$!; \
	$(MAKE) b0-gds b0-views || status=1; \
	echo "signoff: B0 sign-off started after $$((SECONDS - start)) s, log $(SIGNOFF_LOG_DIR)/glb_b0.log"; \
	$(MAKE) b0-signoff-command > $(SIGNOFF_LOG_DIR)/glb_b0.log 2>&1 & b0_command=$$!; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) b0-signoff-own || status=1; \
	echo "signoff: B1 ECO on the rebuilt B0 started after $$((SECONDS - start)) s"; \
	b1_built=1; $(MAKE) b1-eco b1-eco-variant b1-gds b1-views || { status=1; b1_built=0; }; \
	wait $$a0_command || status=1; \
	tail -3 $(SIGNOFF_LOG_DIR)/glb.log; \
	b1_command=; \
	if [ $$b1_built -eq 1 ]; then \
	  echo "signoff: B1 sign-off started after $$((SECONDS - start)) s, log $(SIGNOFF_LOG_DIR)/glb_b1.log"; \
	  $(MAKE) b1-signoff-command > $(SIGNOFF_LOG_DIR)/glb_b1.log 2>&1 & b1_command=$$!; \
	else echo "signoff: B1 was not built, so its sign-off did not run"; fi; \
	$(MAKE) -j 4 views-check || status=1; \
	wait $$b0_command || status=1; \
	tail -3 $(SIGNOFF_LOG_DIR)/glb_b0.log; \
	$(MAKE) -j 4 b0-views-check || status=1; \
	if [ $$b1_built -eq 1 ]; then \
	  $(MAKE) b1-signoff-own || status=1; \
	  wait $$b1_command || status=1; \
	  tail -3 $(SIGNOFF_LOG_DIR)/glb_b1.log; \
	  $(MAKE) -j 4 b1-views-check || status=1; \
	fi; \
	echo "signoff: finished after $$((SECONDS - start)) s"; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed; see above"; fi; \
	exit $$status

signoff-command: ## the sign-off command on the built A0 layout
	signoff run signoff/glb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The scan and reset checks read the routed netlist; the floorplan check reads the placement
# and the routed chains. The constraint, reset path, path group, reset timing and scan enable
# reports time the routed netlist.
signoff-own: ## the project's own checks on the built A0 layout
	$(MAKE) scan-check reset-check reset-crossing-check reset-reach-check SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-floorplan FLOORPLAN_ROUTED=$(BUILD)/$(TOP)/final/$(TOP).def
	$(MAKE) vt-share
	$(MAKE) constraints-check CONSTRAINTS_NETLIST=$(FINAL_NETLIST) CONSTRAINTS_SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef
	$(MAKE) reset-paths-routed timing-groups reset-timing scan-enable

b0-signoff-own: $(B0_DIR)/design.json ## the project's own checks on the built B0 layout
	$(B0_MAKE) scan-check reset-check reset-crossing-check SCAN_NETLIST=$(B0_DIR)/$(TOP)/final/$(TOP).v
	$(B0_MAKE) check-floorplan FLOORPLAN_ROUTED=$(B0_DIR)/$(TOP)/final/$(TOP).def
	$(B0_MAKE) vt-share
	$(B0_MAKE) constraints-check CONSTRAINTS_NETLIST=$(B0_DIR)/$(TOP)/final/$(TOP).v CONSTRAINTS_SPEF=$(B0_DIR)/$(TOP)/final/$(TOP).spef
	$(B0_MAKE) reset-paths-routed timing-groups reset-timing scan-enable
