# Metal-only steppings A1 and B2 with the return-to-zero reset handshake

# Each stepping copies the RTL and the testbench of its base, applies the base's patches and its
# own, and is built by the ECO stage on the routed base. The base is the final DEF of this build
# folder unless A1_START or B2_START names another, whose GDS must lie beside it.
A1_BASE := A0
A1_BASE_KEY := a0
A1_BASE_PATCHES :=
A1_BASE_TB_PATCHES :=
A1_BASE_RTL_FILES := $(RTL_FILES)
A1_BASE_DESIGN := design.json
A1_START ?= $(BUILD)/$(TOP)/final/$(TOP).def

B2_BASE := B1
B2_BASE_KEY := b1
B2_BASE_PATCHES := $(B0_PATCH) $(B1_PATCH)
B2_BASE_TB_PATCHES := $(B0_TB_PATCH) $(B1_TB_PATCH)
B2_BASE_RTL_FILES := $(B1_RTL_FILES)
B2_BASE_DESIGN := $(B1_DIR)/design.json
B2_START ?= $(B1_FINAL_DIR)/$(TOP).def

STEPPING_CHANGE := flow/eco_reset_pending.tcl

# Apply patches $(2) in their order to folder $(1), each without fuzz, as apply_patch does.
apply_patches = for patch in $(abspath $(2)); do \
  patch -d $(1) -p1 --batch --forward --fuzz=0 --dry-run -i $$patch > /dev/null && \
  patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$patch || exit 1; done

# Rules of stepping $(1) (lower case) with variable prefix $(2).
define stepping_rules
$(2)_DIR := $(BUILD)/$(1)
$(2)_PATCH := eco/$(1)/rtl.patch
$(2)_TB_PATCH := $(wildcard eco/$(1)/tb.patch)
$(2)_SYNTH_DIR := $$($(2)_DIR)/synth
$(2)_RTL_FILES := $$(foreach file,$$($(2)_BASE_RTL_FILES),$$($(2)_DIR)/rtl/$$(notdir $$(file)))
$(2)_BENCH_FILES := $$(addprefix $$($(2)_DIR)/,$(BENCH_FILES))
$(2)_TB_MARK := $$($(2)_DIR)/tb/.patched
$(2)_START_GDS := $$($(2)_START:.def=.gds)
$(2)_ECO_DIR := $$($(2)_DIR)/$(TOP)/eco
$(2)_FINAL_DIR := $$($(2)_DIR)/$(TOP)/final
$(2)_EQUIV_DIR := $$($(2)_DIR)/$(TOP)/equiv
$(2)_EQUIV_VARIANT_DIR := $$($(2)_DIR)/$(TOP)/equiv_start
$(2)_ECO_SETTINGS := ECO_NAME=$(1) ECO_BASE=$$($(2)_BASE) ECO_CHANGE=$(STEPPING_CHANGE)

# Copy the A0 RTL, apply the base's patches and then the stepping's own. The design
# description points at the copy and at the patched testbench.
$$($(2)_DIR)/design.json: $$($(2)_BASE_DESIGN) $$($(2)_BASE_PATCHES) $$($(2)_PATCH) $(RTL_FILES) $$($(2)_TB_MARK)
	@echo "$(1): copying the RTL into $$($(2)_DIR)/rtl and applying $$($(2)_BASE_PATCHES) $$($(2)_PATCH)"
	rm -rf $$($(2)_DIR)/patched
	@mkdir -p $$($(2)_DIR)/patched
	cp -r rtl $$($(2)_DIR)/patched/rtl
	$$(call apply_patches,$$($(2)_DIR)/patched,$$($(2)_BASE_PATCHES) $$($(2)_PATCH))
	@# replace only the files whose content changed, so that the stepping is not rebuilt for nothing
	rsync -r --checksum --delete $$($(2)_DIR)/patched/rtl/ $$($(2)_DIR)/rtl/
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); count = int(sys.argv[2]); design["files"] = sys.argv[3:3 + count]; design["bench"]["files"] = sys.argv[3 + count:]; print(json.dumps(design, indent=2))' \
	  $$($(2)_BASE_DESIGN) $$(words $$($(2)_RTL_FILES)) $$($(2)_RTL_FILES) $$($(2)_BENCH_FILES) > $$@

$$($(2)_RTL_FILES): $$($(2)_DIR)/design.json ;

# Copy the A0 testbench and apply the base's testbench patches and the stepping's own.
$$($(2)_TB_MARK): $(BENCH_FILES) $$($(2)_BASE_TB_PATCHES) $$($(2)_TB_PATCH)
	@echo "$(1): copying the testbench into $$($(2)_DIR)/tb"
	rm -rf $$($(2)_DIR)/tb
	@mkdir -p $$($(2)_DIR)
	cp -r tb $$($(2)_DIR)/tb
	$$(call apply_patches,$$($(2)_DIR),$$($(2)_BASE_TB_PATCHES) $$($(2)_TB_PATCH))
	touch $$@

$$($(2)_BENCH_FILES): $$($(2)_TB_MARK) ;

$$($(2)_SYNTH_DIR)/$(TOP).v: $$($(2)_DIR)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT)
	$$(call synthesize,$$(@D),$$($(2)_RTL_FILES))

# Connect the spares and write the edited netlist. The stage starts only once the GDS of its base
# has matched the released masks of the base (mk/masks.mk).
$$($(2)_ECO_DIR)/1_connect.def $$($(2)_ECO_DIR)/1_connect.v $$($(2)_ECO_DIR)/eco_nets.txt $$($(2)_ECO_DIR)/eco_measures.txt \
    $$($(2)_ECO_DIR)/eco_registers.txt &: \
    flow/eco_connect.tcl flow/eco_spares.tcl $(STEPPING_CHANGE) $(ECO_COMMON) $$($(2)_START) \
    | $$(call released_check,$$($(2)_BASE_KEY),$$($(2)_START_GDS))
	$$(call eco_stage,flow/eco_connect.tcl,$$($(2)_ECO_DIR)/1_connect.log,$$($(2)_ECO_DIR),START_DEF=$$($(2)_START) \
	  ECO_RECORD=$$($(2)_ECO_DIR)/record_connect.txt $$($(2)_ECO_SETTINGS))

# The edited netlist must equal the synthesis of the stepping's RTL before anything is routed.
# The copy that is compared names each spare flop after the register of the RTL that it holds,
# because the check pairs registers by name before it searches for a relation, and found none
# in three runs of 21 to 41 minutes with the spares' own names. The registers stay free in the
# proof, so the names only guide it.
$$($(2)_ECO_DIR)/1_connect_named.v: flow/eco_names.py $$($(2)_ECO_DIR)/1_connect.v $$($(2)_ECO_DIR)/eco_registers.txt
	$(PYTHON) flow/eco_names.py $$($(2)_ECO_DIR)/1_connect.v --names $$($(2)_ECO_DIR)/eco_registers.txt --out $$@

$$($(2)_EQUIV_DIR)/verdict.txt: $$($(2)_ECO_DIR)/1_connect_named.v $$($(2)_SYNTH_DIR)/$(TOP).v $(EQUIV_JOB) $(EQUIV_RUN)
	$$(call equiv_edited,$$($(2)_EQUIV_DIR),$$($(2)_ECO_DIR)/1_connect_named.v,$$($(2)_SYNTH_DIR),$$($(2)_RTL_FILES))

# The same check must fail on the base's own netlist, which lacks the change, with a difference
# found and not for want of an answer.
$$($(2)_EQUIV_VARIANT_DIR)/verdict.txt: $$($(2)_START:.def=.v) $$($(2)_SYNTH_DIR)/$(TOP).v $(EQUIV_JOB) $(EQUIV_RUN)
	$$(call equiv_edited,$$($(2)_EQUIV_VARIANT_DIR),$$($(2)_START:.def=.v),$$($(2)_SYNTH_DIR),$$($(2)_RTL_FILES))

$$($(2)_EQUIV_VARIANT_DIR)/result.txt: $$($(2)_START:.def=.v) $$($(2)_SYNTH_DIR)/$(TOP).v
	@mkdir -p $$(@D)
	@echo "$(1)-eco: the netlist of $$($(2)_START:.def=.v) must differ from the $(1) synthesis"
	@if $(MAKE) --no-print-directory $$($(2)_EQUIV_VARIANT_DIR)/verdict.txt > $$(@D)/make.log 2>&1; then \
	  echo "$(1)-eco-variant FAIL: the base's netlist passed, see $$(@D)/make.log"; exit 1; fi
	@grep -q "FAILED with exit 1 " $$(@D)/make.log || { echo "$(1)-eco-variant FAIL: no difference found, see $$(@D)/make.log"; exit 1; }
	grep -h "Verdict" $$(@D)/run.log | tee $$@

# route the ECO nets alone, then splice their routes into the connected DEF
$$($(2)_ECO_DIR)/2_scratch.def: flow/eco_route.tcl flow/settings.tcl flow/eco_record.tcl $$($(2)_ECO_DIR)/1_connect.def \
    $$($(2)_EQUIV_DIR)/verdict.txt
	$$(call eco_stage,flow/eco_route.tcl,$$($(2)_ECO_DIR)/2_route.log,$$($(2)_ECO_DIR),ECO_DEF=$$($(2)_ECO_DIR)/1_connect.def \
	  ECO_NETS=$$($(2)_ECO_DIR)/eco_nets.txt ECO_RECORD=$$($(2)_ECO_DIR)/record_route.txt)

$$($(2)_ECO_DIR)/2_route.def: flow/eco_splice.py $$($(2)_ECO_DIR)/2_scratch.def
	$(PYTHON) flow/eco_splice.py --start $$($(2)_START) --connected $$($(2)_ECO_DIR)/1_connect.def \
	  --routed $$($(2)_ECO_DIR)/2_scratch.def --nets $$($(2)_ECO_DIR)/eco_nets.txt --out $$@ | tee $$($(2)_ECO_DIR)/record_splice.txt

# checks, final database, DEF, netlist and parasitics, with the ECO's cost
$$($(2)_FINAL_DIR)/$(TOP).odb $$($(2)_FINAL_DIR)/$(TOP).def $$($(2)_FINAL_DIR)/$(TOP).v $$($(2)_FINAL_DIR)/$(TOP).spef &: \
    flow/eco_finish.tcl flow/clock_report.tcl $(ECO_COMMON) $$($(2)_ECO_DIR)/2_route.def
	$$(call eco_stage,flow/eco_finish.tcl,$$($(2)_FINAL_DIR)/3_finish.log,$$($(2)_FINAL_DIR),START_DEF=$$($(2)_ECO_DIR)/2_route.def \
	  ECO_RECORD=$$($(2)_FINAL_DIR)/record_finish.txt ECO_NETS=$$($(2)_ECO_DIR)/eco_nets.txt \
	  ECO_MEASURES=$$($(2)_ECO_DIR)/eco_measures.txt $$($(2)_ECO_SETTINGS))

$$($(2)_FINAL_DIR)/eco_record.txt: $$($(2)_FINAL_DIR)/$(TOP).odb
	{ cat $$($(2)_ECO_DIR)/record_connect.txt; \
	  echo "equivalence: $$$$(cat $$($(2)_EQUIV_DIR)/verdict.txt) to the synthesis in $$($(2)_SYNTH_DIR)"; \
	  cat $$($(2)_ECO_DIR)/record_route.txt $$($(2)_ECO_DIR)/record_splice.txt $$($(2)_FINAL_DIR)/record_finish.txt; } > $$@

$$($(2)_FINAL_DIR)/$(TOP).gds: flow/merge_gds.py $$($(2)_FINAL_DIR)/$(TOP).def
	$$(call merge_gds,$$($(2)_FINAL_DIR)/$(TOP).def,$$@)

# The masks against the base: no supply shape, no shape on a held layer and no wire of a net
# outside the ECO may change.
$(2)_LAYERS := $$(call stepping_check,$$($(2)_START_GDS),$$($(2)_START),$$($(2)_FINAL_DIR)/$(TOP).gds,$$($(2)_FINAL_DIR)/$(TOP).def,$$($(2)_ECO_DIR)/eco_nets.txt)

# Every view and check of the stepping runs in its own build folder on the final layout of the
# ECO, which the sub-make must never try to rebuild through the layout stages of A0.
$(2)_MAKE = $(MAKE) BUILD=$$($(2)_DIR) RTL_FILES="$$($(2)_RTL_FILES)" SYNTH_NETLIST=$$($(2)_SYNTH_DIR)/$(TOP).v \
  -o $$($(2)_FINAL_DIR)/$(TOP).odb -o $$($(2)_FINAL_DIR)/$(TOP).def -o $$($(2)_FINAL_DIR)/$(TOP).v \
  -o $$($(2)_FINAL_DIR)/$(TOP).spef

# The reset checks of the stepping's RTL alone, for CI: the four-state reset from a known start
# of the handshake flops, every start state, single pulses, the two-pulse sweep, and the listed
# miss of the four-state reset from an unknown start.
$(1)-reset-rtl: $$($(2)_DIR)/design.json ## the reset, start-state, pulse, two-pulse and unknown-start miss checks on the RTL of this stepping
	$$($(2)_MAKE) $$(addprefix $$($(2)_DIR)/checks/,reset-known/rtl/result.txt states/rtl/result.txt reach/rtl/result.txt \
	  sweep/rtl/result.txt reset-miss/rtl/miss.txt)

.PHONY: $(1)-reset-rtl $(1)-rtl $(1)-synth $(1)-eco $(1)-eco-variant $(1)-gds $(1)-views $(1)-views-check $(1)-signoff-command $(1)-signoff-own

$(1)-rtl: $$($(2)_DIR)/design.json ## copy the RTL and the testbench of the base and apply the patches of this stepping

$(1)-synth: $$($(2)_SYNTH_DIR)/$(TOP).v $$($(2)_SYNTH_DIR)/counts.json ## synthesize the copy and count its cells

$(1)-eco: $$($(2)_DIR)/design.json $$($(2)_FINAL_DIR)/eco_record.txt ## the ECO of this stepping on its routed base, with its record
	@cat $$($(2)_FINAL_DIR)/eco_record.txt

$(1)-eco-variant: $$($(2)_DIR)/design.json $$($(2)_EQUIV_VARIANT_DIR)/result.txt ## see the equivalence of the ECO fail on the base's netlist

$(1)-gds: $$($(2)_FINAL_DIR)/$(TOP).gds $$($(2)_LAYERS) ## GDS of this stepping, and its masks against its base
	@cat $$($(2)_LAYERS)

$(1)-views: $$($(2)_DIR)/design.json $$($(2)_FINAL_DIR)/$(TOP).odb ## hand-off views of this stepping
	$$($(2)_MAKE) views

$(1)-views-check: $$($(2)_DIR)/design.json $$($(2)_FINAL_DIR)/$(TOP).odb ## views of this stepping, read back and timed against its routed block
	$$($(2)_MAKE) views-check

$(1)-signoff-command: ## the sign-off command on the built layout of this stepping, against its base
	signoff run signoff/glb_$(1).toml -D build=$(BUILD) -D start=$$($(2)_START) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# A stepping has no placement of its own, so the floorplan check stays with its base. The base
# layers are held to the base by the sign-off's frozen check instead.
$(1)-signoff-own: $$($(2)_DIR)/design.json ## the project's own checks on the built layout of this stepping
	$$(call own_checks,$(1),scan-check $(OWN_CHECKS_STEPPING_RESET) reset-crossing-check reset-reach-check vt-share \
	  constraints-check reset-paths-routed timing-groups reset-timing scan-enable)
endef

$(eval $(call stepping_rules,a1,A1))
$(eval $(call stepping_rules,b2,B2))
