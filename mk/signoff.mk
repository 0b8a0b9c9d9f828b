# Release sign-off from a clean checkout

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOG_DIR := $(BUILD)/signoff-logs
FINAL_NETLIST := $(BUILD)/$(TOP)/final/$(TOP).v

# make -n only lists what each step would run, and writes no log
dry_run = $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))

.PHONY: signoff signoff-all signoff-command signoff-own b0-signoff-own check-inputs

signoff-command: ## the sign-off command on the built A0 layout
	signoff run signoff/glb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# own checks of a revision

# Each own check runs in a make call of its own, with its own log, so that the checks of one
# revision run side by side. They write to folders of their own and share only the cell models
# and the timer's Liberty copies, which are made before any check starts.
OWN_CHECK_JOBS ?= 4
OWN_CHECKS := scan-check reset-check reset-crossing-check reset-reach-check check-floorplan vt-share \
  constraints-check reset-paths-routed timing-groups reset-timing scan-enable

# The released revisions fail the two-pulse sweep by their erratum, and are held to that failure.
OWN_CHECKS_RELEASED := $(subst reset-reach-check,reset-sweep-erratum,$(OWN_CHECKS))

# A1 and B2 miss the reset from an unknown start. In place of reset-check they run the reset from
# a known start of the handshake flops and every start state, and are held to that miss.
OWN_CHECKS_STEPPING_RESET := reset-check-known-start reset-check-states reset-check-unknown-miss

own_check_dir = $(SIGNOFF_LOG_DIR)/own-$(1)

own_final_a0 = $(BUILD)/$(TOP)/final
own_final_b0 = $(B0_DIR)/$(TOP)/final
own_final_b1 = $(B1_FINAL_DIR)
own_final_a1 = $(A1_FINAL_DIR)
own_final_b2 = $(B2_FINAL_DIR)

# The checks take the layout as it stands. Several make calls that each found it out of date
# would start the same layout stage at once.
own_layout = $(addprefix -o ,$(addprefix $(own_final_$(1))/$(TOP),.odb .def .v .spef))
own_make_a0 = $(MAKE) $(call own_layout,a0) -o $(LAYOUT_DIR)/4_place.odb
own_make_b0 = $(B0_MAKE) $(call own_layout,b0) -o $(B0_DIR)/$(TOP)/place/4_place.odb
own_make_b1 = $(B1_MAKE)
own_make_a1 = $(A1_MAKE)
own_make_b2 = $(B2_MAKE)

own_settings = SCAN_NETLIST=$(own_final_$(1))/$(TOP).v FLOORPLAN_ROUTED=$(own_final_$(1))/$(TOP).def \
  CONSTRAINTS_NETLIST=$(own_final_$(1))/$(TOP).v CONSTRAINTS_SPEF=$(own_final_$(1))/$(TOP).spef

check-inputs: $(CELL_MODELS) $(call timer_libs,SS) $(call timer_libs,FF)

own_revision_make = $(own_make_$(OWN_REVISION)) --no-print-directory
own_revision_dir = $(call own_check_dir,$(OWN_REVISION))

define own_inputs_run
mkdir -p $(own_revision_dir); \
$(own_revision_make) check-inputs > $(own_revision_dir)/inputs.log 2>&1 || { \
  echo "$(OWN_REVISION) own checks: the cell models or Liberty copies failed, see $(own_revision_dir)/inputs.log"; \
  tail -15 $(own_revision_dir)/inputs.log; exit 1; }
endef

define own_check_run
echo "$(OWN_REVISION) own checks: $* started"; \
start=$$SECONDS; status=0; \
$(own_revision_make) $* $(call own_settings,$(OWN_REVISION)) > $(own_revision_dir)/$*.log 2>&1 || status=$$?; \
verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
echo "$* $$verdict $$((SECONDS - start))" > $(own_revision_dir)/$*.status; \
echo "$(OWN_REVISION) own checks: $* $$verdict after $$((SECONDS - start)) s"; \
if [ $$status -ne 0 ]; then tail -15 $(own_revision_dir)/$*.log; fi; \
exit $$status
endef

.PHONY: own-check-inputs $(addprefix own-check-,$(OWN_CHECKS) reset-sweep-erratum $(OWN_CHECKS_STEPPING_RESET))

own-check-inputs:
	+@$(if $(dry_run),$(own_revision_make) check-inputs,$(own_inputs_run))

$(addprefix own-check-,$(OWN_CHECKS) reset-sweep-erratum $(OWN_CHECKS_STEPPING_RESET)): own-check-%: own-check-inputs
	+@$(if $(dry_run),$(own_revision_make) $* $(call own_settings,$(OWN_REVISION)),$(own_check_run))

define own_checks_summary
failed=0; \
for check in $(2); do \
  result=$$(cat $(call own_check_dir,$(1))/$$check.status 2> /dev/null) || result="$$check NOT-RUN -"; \
  set -- $$result; [ "$$2" = PASS ] || failed=$$((failed + 1)); \
  printf "  %-22s %-7s %5s s  %s\n" $$1 $$2 $$3 $(call own_check_dir,$(1))/$$1.log; \
done; \
if [ $$failed -ne 0 ]; then echo "$(1) own checks FAIL: $$failed of $(words $(2)) checks"; exit 1; fi; \
echo "$(1) own checks PASS: $(words $(2)) checks"
endef

# Run own checks $(2) of revision $(1) side by side, OWN_CHECK_JOBS at a time unless the caller
# gave -j, and fail when any of them failed or did not run. The verdict comes from the checks'
# own records, and the make call's line also holds the summary, since make -n runs that line.
define own_checks
	@rm -rf $(call own_check_dir,$(1))
	@mkdir -p $(call own_check_dir,$(1))
	@echo "$(1) own checks: $(words $(2)) checks, logs in $(call own_check_dir,$(1))"
	+@$(MAKE) --no-print-directory -k $(if $(filter -j%,$(MAKEFLAGS)),,-j $(OWN_CHECK_JOBS)) OWN_REVISION=$(1) \
	  $(addprefix own-check-,$(2)); \
	$(if $(dry_run),true,$(call own_checks_summary,$(1),$(2)))
endef

# The scan and reset checks read the routed netlist; the floorplan check reads the placement
# and the routed chains. The constraint, reset path, path group, reset timing and scan enable
# reports time the routed netlist.
signoff-own: ## the project's own checks on the built A0 layout, side by side
	$(call own_checks,a0,$(OWN_CHECKS_RELEASED))

b0-signoff-own: $(B0_DIR)/design.json ## the project's own checks on the built B0 layout, side by side
	$(call own_checks,b0,$(OWN_CHECKS_RELEASED))

# release run

# The run builds in two lanes that part after the A0 floorplan, which B0 reuses: A0 and then
# A1 on it, and B0, B1 on it and B2 on B1. An ECO stage starts only once the GDS of its base
# equals the released digests. Threads are pinned for the 15 cores of the release machine:
# 8 and 7 while A0 and B0 are laid out, 3 for each of the two ECO steps (which run two targets
# at once) beside one thread for each lane's views, and 6 jobs for each of the two sign-offs
# beside 3 for the own checks and views checks, which run one revision at a time.
RELEASE_A0_THREADS := THREADS=8 PNR_THREADS=8
RELEASE_B0_THREADS := THREADS=7 PNR_THREADS=7
RELEASE_ECO_THREADS := -j 2 THREADS=3 PNR_THREADS=3
RELEASE_VIEWS_THREADS := THREADS=1 PNR_THREADS=1
RELEASE_SIGNOFF_JOBS := SIGNOFF_JOBS=6
RELEASE_CHECK_THREADS := -j 3 -k THREADS=1 PNR_THREADS=1

# Run make with arguments $(2) as release step $(1), into the step's log. The step ends well
# whatever its verdict when $(3) is given, so that a failed sign-off or check does not hold up
# the next one. The run's summary still counts it.
define release_step_run
echo "signoff: $(1) started at $$(( $$(date +%s) - $(RELEASE_START) )) s"; \
start=$$(date +%s); status=0; \
$(MAKE) --no-print-directory -j 1 -S $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1 || status=$$?; \
end=$$(date +%s); verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
echo "$(1) $$verdict $$((start - $(RELEASE_START))) $$((end - $(RELEASE_START)))" >> $(SIGNOFF_LOG_DIR)/steps.txt; \
echo "signoff: $(1) $$verdict after $$((end - start)) s, log $(SIGNOFF_LOG_DIR)/$(1).log"; \
if [ $$status -ne 0 ]; then tail -15 $(SIGNOFF_LOG_DIR)/$(1).log; fi; \
$(if $(3),true,exit $$status)
endef

release_step_dry = : release step $(1); $(MAKE) --no-print-directory -j 1 -S $(2) || true

# Release step $(1) runs make with arguments $(2) once steps $(3) have passed and steps $(4) have
# ended. A step marked record in $(5) holds up nothing when it fails.
define release_step
.PHONY: release-$(1)
release-$(1): $(addprefix release-,$(3)) $(if $(strip $(4)),| $(addprefix release-,$(4)))
	+@$$(call release_step_$$(if $$(dry_run),dry,run),$(1),$(2),$(5))
endef

# layouts, released masks and ECO stages
$(eval $(call release_step,a0-floorplan,floorplan $(RELEASE_A0_THREADS)))
$(eval $(call release_step,a0-layout,gds layout-pictures $(RELEASE_A0_THREADS),a0-floorplan))
$(eval $(call release_step,b0-layout,b0-gds $(RELEASE_B0_THREADS),a0-floorplan))
$(eval $(call release_step,a0-masks,released-a0-check,a0-layout))
$(eval $(call release_step,b0-masks,released-b0-check,b0-layout))
$(eval $(call release_step,a1-eco,a1-eco a1-eco-variant a1-gds $(RELEASE_ECO_THREADS),a0-masks))
$(eval $(call release_step,b1-eco,b1-eco b1-eco-variant b1-gds $(RELEASE_ECO_THREADS),b0-masks))
$(eval $(call release_step,b1-masks,released-b1-check,b1-eco))
$(eval $(call release_step,b2-eco,b2-eco b2-eco-variant b2-gds $(RELEASE_ECO_THREADS),b1-masks))

# Hold each stepping's masks to its base, layer by layer and net by net. The folders of A1 and B2
# are read when the step runs, as mk/steppings.mk comes after this file.
$(eval $(call release_step,a1-layers,stepping-check LAYERS_BASE_DIR=$(FINAL_DIR) LAYERS_STEPPING_DIR=$$(A1_FINAL_DIR) \
  LAYERS_NETS=$$(A1_ECO_DIR)/eco_nets.txt,a1-eco))
$(eval $(call release_step,b2-layers,stepping-check LAYERS_BASE_DIR=$(B1_FINAL_DIR) LAYERS_STEPPING_DIR=$$(B2_FINAL_DIR) \
  LAYERS_NETS=$$(B2_ECO_DIR)/eco_nets.txt,b2-eco))

# hand-off views; the sign-offs of A1 and B2 wait for theirs, which run 3 sessions at a time
$(eval $(call release_step,a0-views,views $(RELEASE_VIEWS_THREADS),a0-layout))
$(eval $(call release_step,b0-views,b0-views $(RELEASE_VIEWS_THREADS),b0-layout))
$(eval $(call release_step,b1-views,b1-views $(RELEASE_VIEWS_THREADS),b1-eco))
$(eval $(call release_step,a1-views,-j 3 a1-views $(RELEASE_VIEWS_THREADS),a1-eco))
$(eval $(call release_step,b2-views,-j 3 b2-views $(RELEASE_VIEWS_THREADS),b2-eco))

# Sign-offs run in two chains, A0 then A1 and B0, B1 then B2, so that no more than two run at
# once. Each peaks near 21 GB of the machine's 47.
$(eval $(call release_step,a0-signoff,signoff-command $(RELEASE_SIGNOFF_JOBS),a0-views,,record))
$(eval $(call release_step,b0-signoff,b0-signoff-command $(RELEASE_SIGNOFF_JOBS),b0-views,,record))
$(eval $(call release_step,b1-signoff,b1-signoff-command $(RELEASE_SIGNOFF_JOBS),b1-views,b0-signoff,record))
$(eval $(call release_step,a1-signoff,a1-signoff-command $(RELEASE_SIGNOFF_JOBS),a1-views,$(if $(RELEASE_ALL),a0-signoff),record))
$(eval $(call release_step,b2-signoff,b2-signoff-command $(RELEASE_SIGNOFF_JOBS),b2-views,$(if $(RELEASE_ALL),b1-signoff),record))

# own checks and views checks, one revision at a time
$(eval $(call release_step,a0-checks,signoff-own views-check $(RELEASE_CHECK_THREADS),a0-views,,record))
$(eval $(call release_step,b0-checks,b0-signoff-own b0-views-check $(RELEASE_CHECK_THREADS),b0-views,a0-checks,record))
$(eval $(call release_step,b1-checks,b1-signoff-own b1-views-check $(RELEASE_CHECK_THREADS),b1-views,b0-checks,record))
$(eval $(call release_step,a1-checks,a1-signoff-own a1-views-check $(RELEASE_CHECK_THREADS),a1-views,$(if $(RELEASE_ALL),b1-checks),record))
$(eval $(call release_step,b2-checks,b2-signoff-own b2-views-check $(RELEASE_CHECK_THREADS),b2-views,a1-checks,record))

# A0, B0 and B1 keep the sign-off of release 1.3: make signoff rebuilds them and holds their GDS
# to its digests. make signoff-all signs them off again as well.
RELEASE_STEPS := a0-floorplan a0-layout b0-layout a0-masks b0-masks a1-eco b1-eco b1-masks b2-eco \
  a1-layers b2-layers a0-views b0-views b1-views a1-views b2-views a1-signoff b2-signoff a1-checks b2-checks
RELEASE_ALL_STEPS := $(RELEASE_STEPS) a0-signoff b0-signoff b1-signoff a0-checks b0-checks b1-checks

define release_summary
echo "signoff: steps, with their start and end in s from the start of the run"; \
status=0; \
for step in $(1); do \
  result=$$(grep -m 1 "^$$step " $(SIGNOFF_LOG_DIR)/steps.txt 2> /dev/null) || result="$$step NOT-RUN - -"; \
  set -- $$result; [ "$$2" = PASS ] || status=1; \
  printf "  %-14s %-7s %6s %6s\n" $$1 $$2 $$3 $$4; \
done; \
for step in $(filter %-signoff,$(1)); do \
  echo "  $$step: $$(grep -h '^SIGNOFF' $(SIGNOFF_LOG_DIR)/$$step.log 2> /dev/null | tail -1)"; \
done; \
echo "signoff: finished after $$(( $$(date +%s) - start )) s"; \
if [ $$status -ne 0 ]; then echo "signoff FAIL: a step failed or did not run, see its log"; exit 1; fi; \
echo "signoff PASS: $(words $(1)) steps"
endef

# Run release steps $(1) with more settings $(2) as far as they can go, and fail when any step
# failed or did not run.
define release_run
	+@$(if $(dry_run),,mkdir -p $(SIGNOFF_LOG_DIR) && rm -f $(SIGNOFF_LOG_DIR)/steps.txt && \
	  echo "signoff: $(words $(1)) steps with their logs in $(SIGNOFF_LOG_DIR)" && )start=$$(date +%s); \
	$(MAKE) --no-print-directory -k $(if $(dry_run),-j 1,-j) RELEASE_START=$$start $(2) $(addprefix release-,$(1)); \
	$(if $(dry_run),true,$(call release_summary,$(1)))
endef

signoff: ## rebuild A0, B0 and B1 held to their released GDS, build A1 and B2 by their ECO stages, and sign off A1 and B2 with their own checks and views checks
	$(call release_run,$(RELEASE_STEPS))

signoff-all: ## the same, and the sign-off, own checks and views checks of A0, B0 and B1 again
	$(call release_run,$(RELEASE_ALL_STEPS),RELEASE_ALL=1)
