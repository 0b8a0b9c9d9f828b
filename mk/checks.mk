# Scan and reset checks

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_TIME_LIMIT := 900
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).sv)
RTL_MODELS := $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv

# The kit models only the RVT flavour, so a run-time copy is renamed for LVT and SLVT.
$(CELL_MODELS): tb/gates/kit_cells.py
	$(PYTHON) tb/gates/kit_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# Copy netlist $(1) into the check's folder when it has changed. The checks take the netlists
# as they stand and never start synthesis or layout, which other work may be running.
define take_netlist
	@test -f $(1) || { echo "check FAIL: no netlist $(1)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || { cp $(1) $@; echo "checking a copy of $(1)"; }
endef

# Run testbench $(1) with simulator command $(2) on files $(3) in folder $(4). It passes on
# exit 0 with the testbench's line "$(5) PASS", which goes into the folder's result.txt.
define check_run
	@echo "$(1): running in $(4)"
	@status=0; start=$$SECONDS; \
	timeout $(CHECK_TIME_LIMIT) $(call $(2),$(1),$(3),$(4)) 2>&1 | tee $(4)/sim.log || status=$$?; \
	verdict=$$(grep -oE '$(5) (PASS|FAIL).*' $(4)/sim.log | tail -1); \
	if [ $$status -ne 0 ] || [[ "$$verdict" != "$(5) PASS"* ]]; then \
	  echo "$(5) FAIL: exit $$status after $$((SECONDS - start)) s, $${verdict:-no verdict}, see $(4)/sim.log"; exit 1; fi; \
	echo "$$verdict ($$((SECONDS - start)) s, $(4))" | tee $(4)/result.txt
endef

# Run a broken input, which must fail with the testbench's own FAIL line.
define check_variant
	@echo "$(1): running the broken input in $(4)"
	@status=0; \
	timeout $(CHECK_TIME_LIMIT) $(call $(2),$(1),$(3),$(4)) > $(4)/sim.log 2>&1 || status=$$?; \
	grep -E 'ERROR' $(4)/sim.log | head -4; \
	if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! grep -q '$(5) FAIL' $(4)/sim.log; then \
	  echo "$(5) variant $(4): FAIL, it was not caught (exit $$status), see $(4)/sim.log"; exit 1; fi; \
	echo "$(5) variant $(4): caught, $$(grep -oE '$(5) FAIL.*' $(4)/sim.log | tail -1)" | tee $(4)/result.txt
endef

# scan shift of the stitched netlist: SCAN_NETLIST, the placed one unless given
SCAN_TB := tb/scan/glb_scan_tb.sv
SCAN_STAGE := $(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))
SCAN_CHECK_DIR := $(CHECK_DIR)/scan/$(SCAN_STAGE)
SCAN_VARIANTS := swap cut skip extra mix gate

$(SCAN_CHECK_DIR)/$(TOP).v: check-netlists
	$(call take_netlist,$(SCAN_NETLIST))

$(SCAN_CHECK_DIR)/variant-%/$(TOP).v: $(SCAN_CHECK_DIR)/chains.json tb/scan/scan_variant.py
	$(PYTHON) tb/scan/scan_variant.py $(SCAN_CHECK_DIR)/$(TOP).v --chains $< --variant $* --output $@

# Trace the chains and count the scan flops of each clock, for the testbench's expectations.
$(CHECK_DIR)/scan/%/chains.json $(CHECK_DIR)/scan/%/scan_expect.svh: $(CHECK_DIR)/scan/%/$(TOP).v tb/scan/scan_chains.py $(CELL_MODELS) $(SHIFT_SDC)
	$(PYTHON) tb/scan/scan_chains.py $< $(addprefix --cells ,$(CELL_MODELS) $(MACRO_MODELS)) \
	  --shift-sdc $(SHIFT_SDC) --json $(@D)/chains.json --include $(@D)/scan_expect.svh | tee $(@D)/chains.log

scan_files = $(SCAN_TB) $(1)/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS)

$(SCAN_CHECK_DIR)/result.txt: $(SCAN_CHECK_DIR)/scan_expect.svh $(SCAN_TB) $(MACRO_MODELS)
	$(call check_run,glb_scan_tb,gate_check_sim,$(call scan_files,$(@D)),$(@D),SCAN)

$(SCAN_CHECK_DIR)/variant-%/result.txt: $(SCAN_CHECK_DIR)/variant-%/scan_expect.svh $(SCAN_TB) $(MACRO_MODELS)
	$(call check_variant,glb_scan_tb,gate_check_sim,$(call scan_files,$(@D)),$(@D),SCAN)

# Names of the reset flops, read from the RTL of RTL_FILES or from a netlist. The pending flop
# of a netlist is found by its name, else by its connection to the request and the root, or it
# is given as RESET_PENDING_FLOPS, for example "core=spare_bank2_DFFHQNx2_0 fabric=spare_axi_DFFHQNx2_0".
RESET_FLOPS := tb/reset/reset_flops.py
RESET_SYNC_DIR := $(dir $(filter %/glb_reset_sync.sv,$(RTL_FILES)))
RESET_PENDING_FLOPS ?=
RESET_START := tb/reset/glb_reset_start.sv

define rtl_flops
	@mkdir -p $(@D)
	$(PYTHON) $(RESET_FLOPS) --rtl $(RESET_SYNC_DIR) --output $@
endef

define netlist_flops
	$(PYTHON) $(RESET_FLOPS) --netlist $< $(addprefix --cells ,$(CELL_MODELS)) \
	  $(addprefix --pending ,$(RESET_PENDING_FLOPS)) --output $@
endef

# reset with every flop unknown at power-up, on the RTL, the synthesized netlist and SCAN_NETLIST,
# and the handshake of each reset from every start state of its flops without a reset
RESET_TB := tb/reset/glb_reset_tb.sv
STATES_TB := tb/reset/glb_reset_states_tb.sv
RESET_DIR := $(CHECK_DIR)/reset
STATES_DIR := $(CHECK_DIR)/states
RESET_STAGES := rtl synth $(SCAN_STAGE)
RESET_RESULTS := $(foreach stage,$(RESET_STAGES),$(RESET_DIR)/$(stage)/result.txt)
STATES_RESULTS := $(foreach stage,$(RESET_STAGES),$(STATES_DIR)/$(stage)/result.txt)

$(RESET_DIR)/rtl/reset_flops.svh: $(RESET_FLOPS) $(RTL_FILES)
	$(call rtl_flops)

$(RESET_DIR)/rtl/result.txt: $(RESET_DIR)/rtl/reset_flops.svh $(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS)
	$(call check_run,glb_reset_tb,check_sim,$(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS),$(@D),RESET)

$(RESET_DIR)/synth/$(TOP).v: check-netlists
	$(call take_netlist,$(SYNTH_NETLIST))

$(RESET_DIR)/$(SCAN_STAGE)/$(TOP).v: check-netlists
	$(call take_netlist,$(SCAN_NETLIST))

$(RESET_DIR)/%/reset_flops.svh: $(RESET_DIR)/%/$(TOP).v $(RESET_FLOPS) $(CELL_MODELS)
	$(call netlist_flops)

$(RESET_DIR)/synth/result.txt $(RESET_DIR)/$(SCAN_STAGE)/result.txt: $(RESET_DIR)/%/result.txt: \
  $(RESET_DIR)/%/reset_flops.svh $(RESET_TB) $(RESET_START) $(CELL_MODELS) $(MACRO_MODELS)
	$(call check_run,glb_reset_tb,gate_check_sim,$(RESET_TB) $(RESET_START) $(@D)/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS),$(@D),RESET)

# The start states run on the netlist and the flop names of the reset run of each design.
$(STATES_DIR)/%/reset_flops.svh: $(RESET_DIR)/%/reset_flops.svh
	@mkdir -p $(@D)
	cp $< $@

$(STATES_DIR)/rtl/result.txt: $(STATES_DIR)/rtl/reset_flops.svh $(STATES_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS)
	$(call check_run,glb_reset_states_tb,check_sim,$(STATES_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS),$(@D),STATES)

$(STATES_DIR)/synth/result.txt $(STATES_DIR)/$(SCAN_STAGE)/result.txt: $(STATES_DIR)/%/result.txt: \
  $(STATES_DIR)/%/reset_flops.svh $(STATES_TB) $(RESET_START) $(CELL_MODELS) $(MACRO_MODELS)
	$(call check_run,glb_reset_states_tb,gate_check_sim,$(STATES_TB) $(RESET_START) $(RESET_DIR)/$*/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS),$(@D),STATES)

# The same reset with the handshake flops at a random 0 or 1 from power-up, which the testbench
# prints with its seed. It runs on the netlist and the flop names of the reset run.
RESET_KNOWN_DIR := $(CHECK_DIR)/reset-known
RESET_KNOWN_RESULTS := $(foreach stage,$(RESET_STAGES),$(RESET_KNOWN_DIR)/$(stage)/result.txt)

$(RESET_KNOWN_DIR)/%/reset_flops.svh: $(RESET_DIR)/%/reset_flops.svh
	@mkdir -p $(@D)
	cp $< $@

$(RESET_KNOWN_DIR)/rtl/result.txt: $(RESET_KNOWN_DIR)/rtl/reset_flops.svh $(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS)
	$(call check_run,glb_reset_tb,check_sim,$(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS) +start_known,$(@D),RESET)

$(RESET_KNOWN_DIR)/synth/result.txt $(RESET_KNOWN_DIR)/$(SCAN_STAGE)/result.txt: $(RESET_KNOWN_DIR)/%/result.txt: \
  $(RESET_KNOWN_DIR)/%/reset_flops.svh $(RESET_TB) $(RESET_START) $(CELL_MODELS) $(MACRO_MODELS)
	$(call check_run,glb_reset_tb,gate_check_sim,$(RESET_TB) $(RESET_START) $(RESET_DIR)/$*/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS) +start_known,$(@D),RESET)

# A1 and B2 miss the unknown start: their return-to-zero request stays unknown while the
# acknowledge is, so every control output stays unknown after the reset. The run from the
# unknown start is held to that miss on the RTL, the synthesized netlist and SCAN_NETLIST, and
# must end with all five outputs unknown.
RESET_MISS_DIR := $(CHECK_DIR)/reset-miss
RESET_MISS_RESULTS := $(foreach stage,$(RESET_STAGES),$(RESET_MISS_DIR)/$(stage)/miss.txt)
RESET_MISS_SIGNATURE := reset: unknown control output at
RESET_MISS_VERDICT := RESET FAIL: idx_ready res_valid res_error m_axi_arvalid m_axi_rready unknown to the end of the run

$(RESET_MISS_DIR)/rtl/miss.txt: $(RESET_DIR)/rtl/reset_flops.svh $(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS)
	@mkdir -p $(@D)
	@cp $< $(@D)/
	$(call check_caught,glb_reset_tb,check_sim,$(RESET_TB) $(RESET_START) $(RTL_FILES) $(RTL_MODELS),$(@D),RESET,$(RESET_MISS_SIGNATURE),miss.txt,$(RESET_MISS_VERDICT))

$(RESET_MISS_DIR)/synth/miss.txt $(RESET_MISS_DIR)/$(SCAN_STAGE)/miss.txt: $(RESET_MISS_DIR)/%/miss.txt: \
  $(RESET_DIR)/%/reset_flops.svh $(RESET_TB) $(RESET_START) $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@cp $< $(@D)/
	$(call check_caught,glb_reset_tb,gate_check_sim,$(RESET_TB) $(RESET_START) $(RESET_DIR)/$*/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS),$(@D),RESET,$(RESET_MISS_SIGNATURE),miss.txt,$(RESET_MISS_VERDICT))

# Each variant keeps one register of one domain out of its reset, and must fail.
RESET_VARIANTS := fabric core
reset_fabric_file := glb_axi_fabric.sv
reset_fabric_edit := /if (fabric_rst) begin/{n;s/ar_valid <= 1'b0;/ar_valid <= ar_valid;/}
reset_fabric_result := ar_valid <= ar_valid;
reset_core_file := glb_result.sv
reset_core_edit := s/queue_count <= '0;/queue_count <= queue_count;/
reset_core_result := queue_count <= queue_count;

# Copy the RTL with the variant's edit, and stop if the edit found nothing to change.
$(RESET_DIR)/variant-%/sources.txt: $(RTL_FILES)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	sed -i "$(reset_$*_edit)" $(@D)/rtl/$(reset_$*_file)
	grep -qF "$(reset_$*_result)" $(@D)/rtl/$(reset_$*_file)
	@echo $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) > $@

$(RESET_DIR)/variant-%/reset_flops.svh: $(RESET_DIR)/variant-%/sources.txt $(RESET_FLOPS)
	$(PYTHON) $(RESET_FLOPS) --rtl $(@D)/rtl --output $@

$(RESET_DIR)/variant-%/result.txt: $(RESET_DIR)/variant-%/reset_flops.svh $(RESET_TB) $(RESET_START) $(RTL_MODELS)
	$(call check_variant,glb_reset_tb,check_sim,$(RESET_TB) $(RESET_START) $$(cat $(@D)/sources.txt) $(RTL_MODELS),$(@D),RESET)

.PHONY: check-netlists scan-check scan-check-variants reset-check reset-check-known-start reset-check-states \
  reset-check-unknown-miss reset-check-variants

check-netlists:

scan-check: $(SCAN_CHECK_DIR)/result.txt ## shift through every chain of SCAN_NETLIST
	@cat $<
	@echo "scan-check PASS: $(SCAN_NETLIST)"

scan-check-variants: $(foreach variant,$(SCAN_VARIANTS),$(SCAN_CHECK_DIR)/variant-$(variant)/result.txt) ## see scan-check fail on broken chains
	@echo "scan-check-variants PASS: $(words $^) broken netlists caught"

reset-check: $(RESET_RESULTS) $(STATES_RESULTS) ## no unknown control output after reset with every flop unknown at power-up, and the handshake from every start state: RTL, synthesized and SCAN_NETLIST
	@cat $^
	@echo "reset-check PASS: $(words $^) runs"

reset-check-known-start: $(RESET_KNOWN_RESULTS) ## no unknown control output after reset with the handshake flops at a random 0 or 1: RTL, synthesized and SCAN_NETLIST
	@cat $^
	@echo "reset-check-known-start PASS: $(words $^) runs"

reset-check-states: $(STATES_RESULTS) ## the handshake of each reset from every start state of its flops: RTL, synthesized and SCAN_NETLIST
	@cat $^
	@echo "reset-check-states PASS: $(words $^) runs"

reset-check-unknown-miss: $(RESET_MISS_RESULTS) ## A1 and B2: the reset from an unknown start must fail with every control output unknown, on RTL, synthesized and SCAN_NETLIST
	@cat $^
	@echo "reset-check-unknown-miss PASS: $(words $^) runs failed with every control output unknown, as listed"

reset-check-variants: $(foreach variant,$(RESET_VARIANTS),$(RESET_DIR)/variant-$(variant)/result.txt) ## see reset-check fail with a reset left out
	@echo "reset-check-variants PASS: $(words $^) variants caught"

# reset pulses on parts of the reset flops, and pairs of pulses swept over the handshake, on the
# RTL, the synthesized netlist and SCAN_NETLIST
REACH_TB := tb/reset/glb_reset_reach_tb.sv
REACH_DIR := $(CHECK_DIR)/reach
SWEEP_DIR := $(CHECK_DIR)/sweep
REACH_BENCH := tb/models/ICGx1_ASAP7_75t_L.sv tb/glb_tb_pkg.sv tb/glb_tb.sv $(REACH_TB) $(RESET_START)
REACH_ARGS := +test=reset_reach +period_ns=1
SWEEP_ARGS := +test=reset_sweep +period_ns=1
REACH_RESULTS := $(foreach stage,$(RESET_STAGES),$(REACH_DIR)/$(stage)/result.txt)
SWEEP_RESULTS := $(foreach stage,$(RESET_STAGES),$(SWEEP_DIR)/$(stage)/result.txt)

$(REACH_DIR)/rtl/reset_flops.svh: $(RESET_FLOPS) $(RTL_FILES)
	$(call rtl_flops)

$(REACH_DIR)/synth/$(TOP).v: check-netlists
	$(call take_netlist,$(SYNTH_NETLIST))

$(REACH_DIR)/$(SCAN_STAGE)/$(TOP).v: check-netlists
	$(call take_netlist,$(SCAN_NETLIST))

$(REACH_DIR)/%/reset_flops.svh: $(REACH_DIR)/%/$(TOP).v $(RESET_FLOPS) $(CELL_MODELS)
	$(call netlist_flops)

$(SWEEP_DIR)/%/reset_flops.svh: $(REACH_DIR)/%/reset_flops.svh
	@mkdir -p $(@D)
	cp $< $@

# Run testbench $(1) under the wrapper with arguments $(2) on the design of stage $(3), the RTL or
# the netlist of the reach folder. The testbench's clock gate model comes first, so that the
# kit's cell, declared again later, stands.
reach_files = $(REACH_BENCH) $(if $(filter rtl,$(1)),$(RTL_FILES) $(MACRO_MODELS),$(REACH_DIR)/$(1)/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS))
reach_sim = $(if $(filter rtl,$(1)),check_sim,gate_check_sim)

$(REACH_DIR)/rtl/result.txt: $(REACH_DIR)/rtl/reset_flops.svh $(REACH_BENCH) $(RTL_FILES) $(RTL_MODELS)
	$(call check_run,glb_reset_reach_tb,check_sim,$(call reach_files,rtl) $(REACH_ARGS),$(@D),REACH)

$(REACH_DIR)/synth/result.txt $(REACH_DIR)/$(SCAN_STAGE)/result.txt: $(REACH_DIR)/%/result.txt: \
  $(REACH_DIR)/%/reset_flops.svh $(REACH_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	$(call check_run,glb_reset_reach_tb,gate_check_sim,$(call reach_files,$*) $(REACH_ARGS),$(@D),REACH)

$(SWEEP_DIR)/rtl/result.txt: $(SWEEP_DIR)/rtl/reset_flops.svh $(REACH_BENCH) $(RTL_FILES) $(RTL_MODELS)
	$(call check_run,glb_reset_reach_tb,check_sim,$(call reach_files,rtl) $(SWEEP_ARGS),$(@D),SWEEP)

$(SWEEP_DIR)/synth/result.txt $(SWEEP_DIR)/$(SCAN_STAGE)/result.txt: $(SWEEP_DIR)/%/result.txt: \
  $(SWEEP_DIR)/%/reset_flops.svh $(REACH_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	$(call check_run,glb_reset_reach_tb,gate_check_sim,$(call reach_files,$*) $(SWEEP_ARGS),$(@D),SWEEP)

.PHONY: reset-reach-check
reset-reach-check: $(REACH_RESULTS) $(SWEEP_RESULTS) ## reset pulses on the port and on parts of the reset flops, and pairs of pulses: RTL, synthesized and SCAN_NETLIST
	@cat $^
	@echo "reset-reach-check PASS: $(words $^) runs"

# The released revisions A0, B0 and B1 carry the erratum of the stale acknowledge: a pulse taken
# while the acknowledge of the last request is still high loses its request early, and a root or
# copy falls and rises again within one reset. Here the sweep must fail with that case on the
# RTL, the synthesized netlist and SCAN_NETLIST, each as its own stage, while the single pulses
# of the reach runs still pass.
ERRATUM_SIGNATURE := within one reset.*stale acknowledge

# Run testbench $(1) with simulator command $(2) on files $(3) in folder $(4), which must end with
# the testbench's line "$(5) FAIL" within the time limit, with a first error that matches $(6)
# and, where $(8) is given, a FAIL line that matches $(8).
# The wrapper's runs end with exit 0 whatever their verdict, so the verdict and the error decide.
# The first error and the FAIL line go into the folder's result file $(7).
define check_caught
	@echo "$(1): running a design that must fail in $(4)"
	@status=0; \
	timeout $(CHECK_TIME_LIMIT) $(call $(2),$(1),$(3),$(4)) > $(4)/sim.log 2>&1 || status=$$?; \
	first=$$(grep -m 1 'ERROR' $(4)/sim.log); \
	verdict=$$(grep -oE '$(5) FAIL.*' $(4)/sim.log | tail -1); \
	if [ $$status -eq 124 ] || [ -z "$$verdict" ] || ! echo "$$first" | grep -qE '$(6)' || \
	  ! echo "$$verdict" | grep -qE '$(8)'; then \
	  grep -m 4 ERROR $(4)/sim.log; \
	  echo "$(5) $(4): FAIL, it did not fail as it must (exit $$status, $${verdict:-no FAIL line}), see $(4)/sim.log"; exit 1; fi; \
	echo "$(5) $(4): caught, $$first" | tee $(4)/$(7); \
	echo "  $$verdict" | tee -a $(4)/$(7)
endef

$(SWEEP_DIR)/erratum/rtl/erratum.txt: $(SWEEP_DIR)/rtl/reset_flops.svh $(REACH_BENCH) $(RTL_FILES) $(RTL_MODELS)
	@mkdir -p $(@D)
	@cp $< $(@D)/
	$(call check_caught,glb_reset_reach_tb,check_sim,$(call reach_files,rtl) $(SWEEP_ARGS),$(@D),SWEEP,$(ERRATUM_SIGNATURE),erratum.txt)

$(SWEEP_DIR)/erratum/synth/erratum.txt $(SWEEP_DIR)/erratum/$(SCAN_STAGE)/erratum.txt: $(SWEEP_DIR)/erratum/%/erratum.txt: \
  $(SWEEP_DIR)/%/reset_flops.svh $(REACH_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@cp $< $(@D)/
	$(call check_caught,glb_reset_reach_tb,gate_check_sim,$(call reach_files,$*) $(SWEEP_ARGS),$(@D),SWEEP,$(ERRATUM_SIGNATURE),erratum.txt)

.PHONY: reset-sweep-erratum
ERRATUM_RESULTS := $(foreach stage,$(RESET_STAGES),$(SWEEP_DIR)/erratum/$(stage)/erratum.txt)

reset-sweep-erratum: $(REACH_RESULTS) $(ERRATUM_RESULTS) ## a released revision: single pulses pass and the sweep fails with the stale acknowledge, on RTL, synthesized and SCAN_NETLIST
	@cat $(REACH_RESULTS)
	@cat $(ERRATUM_RESULTS)
	@echo "reset-sweep-erratum PASS: $(words $(REACH_RESULTS)) reach runs passed, $(words $(RESET_STAGES)) sweeps failed with the stale acknowledge"

# Broken copies of a fixed RTL (with the pending flop), each of which a new check must catch:
# the known-start run with its start left out, a pending flop that never clears, a root without
# the pending term, and a pending flop set while the request is high instead of low. The last one
# loses a pulse that meets a stale acknowledge, and must fail on the rule that every pulse taken
# with the request low raises the copy again.
START_VARIANT_DIR := $(CHECK_DIR)/start-variants
pending_held_edit := s/pending <= !request \& acknowledge \& (reset_stage2 | pending);/pending <= (!request \& acknowledge \& reset_stage2) | pending;/
pending_held_result := pending <= (!request & acknowledge & reset_stage2) | pending;
pending_root_edit := s/(request | acknowledge | pending);/(request | acknowledge);/
pending_root_result := reset <= test_mode ? !reset_n : (request | acknowledge);
pending_request_edit := s/pending <= !request \& acknowledge \& (reset_stage2 | pending);/pending <= request \& acknowledge \& (reset_stage2 | pending);/
pending_request_result := pending <= request & acknowledge & (reset_stage2 | pending);

$(START_VARIANT_DIR)/unstarted/reset_flops.svh: $(RTL_FILES) $(RESET_FLOPS)
	@mkdir -p $(@D)
	grep -q 'pending <=' $(RESET_SYNC_DIR)glb_reset_sync.sv || { echo "start variants: the RTL has no pending flop, so its handshake starts from unknown flops anyway"; exit 1; }
	$(PYTHON) $(RESET_FLOPS) --rtl $(RESET_SYNC_DIR) --output $(@D)/reset_flops.svh
	@echo $(RTL_FILES) > $(@D)/sources.txt

$(START_VARIANT_DIR)/pending-%/sources.txt: $(RTL_FILES)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	sed -i "$(pending_$(subst -,_,$*)_edit)" $(@D)/rtl/glb_reset_sync.sv
	grep -qF "$(pending_$(subst -,_,$*)_result)" $(@D)/rtl/glb_reset_sync.sv
	@echo $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) > $@

$(START_VARIANT_DIR)/pending-%/reset_flops.svh: $(START_VARIANT_DIR)/pending-%/sources.txt $(RESET_FLOPS)
	$(PYTHON) $(RESET_FLOPS) --rtl $(@D)/rtl --output $@

$(START_VARIANT_DIR)/unstarted/result.txt: $(START_VARIANT_DIR)/unstarted/reset_flops.svh $(RESET_TB) $(RESET_START) $(RTL_MODELS)
	$(call check_variant,glb_reset_tb,check_sim,$(RESET_TB) $(RESET_START) $$(cat $(@D)/sources.txt) $(RTL_MODELS) +start_known +start_leave_out=all,$(@D),RESET)

$(START_VARIANT_DIR)/pending-held/result.txt: $(START_VARIANT_DIR)/pending-held/reset_flops.svh $(STATES_TB) $(RESET_START) $(RTL_MODELS)
	$(call check_variant,glb_reset_states_tb,check_sim,$(STATES_TB) $(RESET_START) $$(cat $(@D)/sources.txt) $(RTL_MODELS),$(@D),STATES)

$(START_VARIANT_DIR)/pending-root/result.txt: $(START_VARIANT_DIR)/pending-root/reset_flops.svh $(REACH_BENCH) $(RTL_MODELS)
	$(call check_caught,glb_reset_reach_tb,check_sim,$(REACH_BENCH) $$(cat $(@D)/sources.txt) $(MACRO_MODELS) $(SWEEP_ARGS),$(@D),SWEEP,within one reset,result.txt)

$(START_VARIANT_DIR)/pending-request/result.txt: $(START_VARIANT_DIR)/pending-request/reset_flops.svh $(REACH_BENCH) $(RTL_MODELS)
	$(call check_caught,glb_reset_reach_tb,check_sim,$(REACH_BENCH) $$(cat $(@D)/sources.txt) $(MACRO_MODELS) $(SWEEP_ARGS),$(@D),SWEEP,never raised the copy,result.txt)

.PHONY: reset-start-variants
reset-start-variants: $(foreach variant,unstarted pending-held pending-root pending-request,$(START_VARIANT_DIR)/$(variant)/result.txt) ## on a fixed RTL: see the random start, the start states and the sweep fail on broken copies
	@cat $^
	@echo "reset-start-variants PASS: $(words $^) variants caught"

# resets into the running domain, on the synthesized netlist and SCAN_NETLIST
RESET_CROSSING_DIR := $(CHECK_DIR)/reset_crossing
RESET_DOMAINS := core_rst_n core_clk fabric_rst_n fabric_clk

$(RESET_CROSSING_DIR)/synth/$(TOP).v: check-netlists
	$(call take_netlist,$(SYNTH_NETLIST))

$(RESET_CROSSING_DIR)/$(SCAN_STAGE)/$(TOP).v: check-netlists
	$(call take_netlist,$(SCAN_NETLIST))

$(RESET_CROSSING_DIR)/variant/$(TOP).v: $(RESET_CROSSING_DIR)/synth/$(TOP).v scripts/reset_crossing_variant.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/reset_crossing_variant.py $< --output $@

# Run the check on netlist $(1) into log $(2); the log's last verdict line decides.
define reset_crossing_run
	CHECK_NETLIST=$(1) CHECK_TOP=$(TOP) CHECK_RESET_DOMAINS="$(RESET_DOMAINS)" CHECK_LIBS="$(SLOW_LIBS)" \
	  $(call pnr_stage,scripts/check_reset_crossing.tcl,$(2)) > /dev/null 2>&1 || true
	@grep -E "^reset crossing: (FAIL|[0-9]+ flops)" $(2) | head -6
endef

$(RESET_CROSSING_DIR)/synth/result.txt $(RESET_CROSSING_DIR)/$(SCAN_STAGE)/result.txt: $(RESET_CROSSING_DIR)/%/result.txt: \
  $(RESET_CROSSING_DIR)/%/$(TOP).v scripts/check_reset_crossing.tcl
	$(call reset_crossing_run,$<,$(@D)/check.log)
	@grep -q "^RESET CROSSING PASS" $(@D)/check.log || { grep "^RESET CROSSING" $(@D)/check.log || echo "RESET CROSSING FAIL: no verdict in $(@D)/check.log"; exit 1; }
	@grep "^RESET CROSSING PASS" $(@D)/check.log | tee $@

$(RESET_CROSSING_DIR)/variant/result.txt: $(RESET_CROSSING_DIR)/variant/$(TOP).v scripts/check_reset_crossing.tcl
	$(call reset_crossing_run,$<,$(@D)/check.log)
	@grep -q "^RESET CROSSING FAIL" $(@D)/check.log || { echo "reset crossing variant: FAIL, it was not caught, see $(@D)/check.log"; exit 1; }
	@echo "reset crossing variant: caught, $$(grep '^RESET CROSSING FAIL' $(@D)/check.log)" | tee $@

.PHONY: reset-crossing-check
reset-crossing-check: $(RESET_CROSSING_DIR)/synth/result.txt $(RESET_CROSSING_DIR)/$(SCAN_STAGE)/result.txt \
  $(RESET_CROSSING_DIR)/variant/result.txt ## no asynchronously set reset flop reaches another domain, and a broken netlist fails
	@echo "reset-crossing-check PASS: $(SYNTH_NETLIST) and $(SCAN_NETLIST), and the broken variant was caught"
