# Tool commands

# The project calls its four tools only through these variables and rules. Every step runs on
# THREADS threads, which the top Makefile pins.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis, with the functional constraints and the slow Liberty of the LVT and SLVT cells
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synth_command = $(SYNTH) $(SYNTH_SCRIPT) -top $(TOP) -out $(1) -rtl "$(2)" \
  -libs "$(SLOW_LIBS)" -lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -dont_use "$(SYNTH_DONT_USE)" \
  -sdc $(FUNC_SDC) -sdc_dir $(SIGNOFF_SDC_DIR) -threads $(THREADS) -effort $(SYNTH_EFFORT)

# Run one synthesis into folder $(1) from sources $(2), keeping its log. The sources are copied
# first, so the reference for the equivalence check reads what synthesis read.
define synthesize
	@rm -rf $(1)/sources
	@mkdir -p $(1)/sources
	cp $(2) $(1)/sources/
	git describe --always --dirty > $(1)/sources/revision.txt
	@echo "synthesis: $(TOP) into $(1)"
	$(call synth_command,$(1),$(addprefix $(1)/sources/,$(notdir $(2)))) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-9]|PROOF-001" $(1)/synth.log || true
endef

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,$(@D),$(RTL_FILES))

$(SIZING_DIR)/inflight%/$(TOP).v: $(SIZING_DIR)/inflight%/glb_pkg.sv $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,$(@D),$(patsubst rtl/glb_pkg.sv,$<,$(RTL_FILES)))

# equivalence: the reference is the RTL as read, the netlist is compared with the stages of its synthesis
EQUIV_JOB := tools/eqcheck/glb.yaml.in
EQUIV_RUN := tools/eqcheck/run.sh
EQUIV_WALL ?= 3600

SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/sources/,$(notdir $(RTL_FILES)))

# Write the reference of the sources that synthesis read, with extra words $(1).
define reference
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) $(1) \
	  -o $@ --findings $(@D)/findings.txt $(SYNTH_SOURCES) > $(@D)/reference.log 2>&1 || { cat $(@D)/reference.log; exit 1; }
	cp $(SYNTH_DIR)/sources/revision.txt $(@D)/
endef

$(EQUIV_DIR)/reference/$(TOP).v: $(SYNTH_NETLIST)
	$(call reference,)

$(EQUIV_SCAN_DIR)/reference/$(TOP).v: $(SYNTH_NETLIST)
	$(call reference,--remove-port scan_out)

# Prove folder $(1) (reference, netlist and stages inside it) with the given constants.
equiv_command = EQUIV="$(EQUIV)" THREADS=$(THREADS) WALL=$(EQUIV_WALL) \
  $(EQUIV_RUN) $(1) $(EQUIV_JOB) $(TOP) "$(2)" "$(SLOW_LIBS)"

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/reference/$(TOP).v $(SYNTH_NETLIST) $(EQUIV_JOB) $(EQUIV_RUN)
	@rm -rf $(EQUIV_DIR)/netlist $(EQUIV_DIR)/stages
	@mkdir -p $(EQUIV_DIR)/netlist
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(call equiv_command,$(EQUIV_DIR),)

$(EQUIV_SCAN_DIR)/verdict.txt: $(EQUIV_SCAN_DIR)/reference/$(TOP).v $(SCAN_NETLIST) $(EQUIV_JOB) $(EQUIV_RUN)
	@rm -rf $(EQUIV_SCAN_DIR)/netlist $(EQUIV_SCAN_DIR)/stages
	@mkdir -p $(EQUIV_SCAN_DIR)/netlist
	$(PYTHON) tools/eqcheck/remove_output.py $(SCAN_NETLIST) scan_out $(EQUIV_SCAN_DIR)/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SCAN_DIR)/stages
	$(call equiv_command,$(EQUIV_SCAN_DIR),scan_en: 0)

# Prove netlist $(2) equal to the sources that synthesis folder $(3) read (files $(4), in their
# order) in folder $(1), with scan_en low and scan_out taken off both sides. This is how a netlist
# that an ECO has edited is held to the synthesis of its new RTL.
define equiv_edited
	@rm -rf $(1)/reference $(1)/netlist $(1)/stages
	@mkdir -p $(1)/reference $(1)/netlist
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) --remove-port scan_out \
	  -o $(1)/reference/$(TOP).v --findings $(1)/reference/findings.txt $(addprefix $(3)/sources/,$(notdir $(4))) \
	  > $(1)/reference/reference.log 2>&1 || { cat $(1)/reference/reference.log; exit 1; }
	cp $(3)/sources/revision.txt $(1)/reference/
	$(PYTHON) tools/eqcheck/remove_output.py $(2) scan_out $(1)/netlist/$(TOP).v
	cp -r $(3)/stages $(1)/stages
	$(call equiv_command,$(1),scan_en: 0)
endef

# layout: one stage is one script in one session
# PNR_FLAGS is expanded when a stage runs, so that a stage's own PNR_THREADS holds.
PNR_THREADS ?= $(THREADS)
PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)
pnr_stage = $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# The tree builder spends skew on setup unless its own options bound skew and clock slew.
# mk/route.mk sets both bounds in ps, and flow/cts.tcl appends these options to clock_tree_synthesis.
CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# simulation
SIM_FLAGS :=
sim_command = $(SIM) sim $(SIM_FLAGS) $(1)
