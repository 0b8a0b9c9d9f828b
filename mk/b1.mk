# Revision B1

B1_DIR := $(BUILD)/b1
B1_PATCH := eco/b1/rtl.patch
B1_SYNTH_DIR := $(B1_DIR)/synth

# sources of the copy, in the order of B0
B1_RTL_FILES := $(patsubst $(B0_DIR)/%,$(B1_DIR)/%,$(B0_RTL_FILES))

# testbench of B1: the B0 testbench with a patch of its own, in a copy of tb/
B1_TB_PATCH := eco/b1/tb.patch
B1_TB_MARK := $(B1_DIR)/tb/.patched
B1_BENCH_FILES := $(addprefix $(B1_DIR)/,$(BENCH_FILES))

.PHONY: b1-rtl b1-synth b1-cone b1-lint b1-edit b1-patch

b1-rtl: $(B1_DIR)/design.json ## copy the RTL and the testbench and apply the B0 and B1 patches to the copies

b1-synth: $(B1_SYNTH_DIR)/$(TOP).v $(B1_SYNTH_DIR)/counts.json ## synthesize the B1 copy and count its cells

# Apply patch $(2) to folder $(1) without fuzz, so that a change under a hunk stops the build.
define apply_patch
	patch -d $(1) -p1 --batch --forward --fuzz=0 --dry-run -i $(abspath $(2)) > /dev/null
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(2))
endef

# Copy the A0 RTL and apply the B0 patch, then the B1 patch. The design description points
# at the copy and at the patched testbench.
$(B1_DIR)/design.json: design.json $(B0_PATCH) $(B1_PATCH) $(RTL_FILES) $(B1_TB_MARK)
	@echo "b1: copying the RTL into $(B1_DIR)/rtl and applying $(B0_PATCH) and $(B1_PATCH)"
	rm -rf $(B1_DIR)/patched
	@mkdir -p $(B1_DIR)/patched
	cp -r rtl $(B1_DIR)/patched/rtl
	$(call apply_patch,$(B1_DIR)/patched,$(B0_PATCH))
	$(call apply_patch,$(B1_DIR)/patched,$(B1_PATCH))
	@# replace only the files whose content changed, so that a B1 build is not redone for nothing
	rsync -r --checksum --delete $(B1_DIR)/patched/rtl/ $(B1_DIR)/rtl/
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); count = int(sys.argv[2]); design["files"] = sys.argv[3:3 + count]; design["bench"]["files"] = sys.argv[3 + count:]; print(json.dumps(design, indent=2))' \
	  design.json $(words $(B1_RTL_FILES)) $(B1_RTL_FILES) $(B1_BENCH_FILES) > $@

$(B1_RTL_FILES): $(B1_DIR)/design.json ;

# Copy the A0 testbench and apply the B0 testbench patch, then the B1 one. Until the B1
# testbench patch exists, the copy is the B0 testbench.
$(B1_TB_MARK): $(BENCH_FILES) $(B0_TB_PATCH) $(wildcard $(B1_TB_PATCH))
	@echo "b1: copying the testbench into $(B1_DIR)/tb and applying the testbench patches"
	rm -rf $(B1_DIR)/tb
	@mkdir -p $(B1_DIR)
	cp -r tb $(B1_DIR)/tb
	$(call apply_patch,$(B1_DIR),$(B0_TB_PATCH))
	$(if $(wildcard $(B1_TB_PATCH)),$(call apply_patch,$(B1_DIR),$(B1_TB_PATCH)))
	touch $@

$(B1_BENCH_FILES): $(B1_TB_MARK) ;

$(B1_SYNTH_DIR)/$(TOP).v: $(B1_DIR)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,$(@D),$(B1_RTL_FILES))

# List the gates of the synthesized B1 that feed the changed registers from leaves that B0's
# cone of the same register does not read. These are what the change adds to the B0 netlist.
B1_CHANGED_REGISTERS := u_bank*.offer_valid*

$(B1_SYNTH_DIR)/cone.txt: $(B0_SYNTH_DIR)/$(TOP).v $(B1_SYNTH_DIR)/$(TOP).v scripts/register_cone.py
	$(PYTHON) scripts/register_cone.py $(B0_SYNTH_DIR)/$(TOP).v $(B1_SYNTH_DIR)/$(TOP).v --top $(TOP) \
	  $(addprefix --register ,$(B1_CHANGED_REGISTERS)) $(addprefix --lib ,$(SLOW_LIBS)) > $@.part
	mv $@.part $@

b1-cone: $(B1_SYNTH_DIR)/cone.txt ## gates that B1 adds to the cone of each changed register, against B0
	@cat $<

# Edit B1 on a pair of copies: b1-edit puts the B0 RTL into a/ and the B1 copy into b/,
# and b1-patch writes the B1 patch from the pair after b/ has been edited.
B1_EDIT_DIR := $(B1_DIR)/edit

b1-edit: $(B0_DIR)/design.json $(B1_DIR)/design.json ## copy the B0 and the B1 RTL side by side for editing
	rm -rf $(B1_EDIT_DIR)
	@mkdir -p $(B1_EDIT_DIR)/a $(B1_EDIT_DIR)/b
	cp -r $(B0_DIR)/rtl $(B1_EDIT_DIR)/a/rtl
	cp -r $(B1_DIR)/rtl $(B1_EDIT_DIR)/b/rtl

b1-patch: ## write the B1 patch from the edited copy
	test -d $(B1_EDIT_DIR)/b/rtl
	cd $(B1_EDIT_DIR) && { git diff --no-index --no-color --src-prefix= --dst-prefix= a/rtl b/rtl || true; } \
	  | sed -E 's#^diff --git b/rtl/(.*) b/rtl/#diff --git a/rtl/\1 b/rtl/#' > $(abspath $(B1_PATCH))
	grep -q '^+++ b/rtl/' $(B1_PATCH)

# Lint B0 and B1 with every warning on, and fail on any warning of B1 that B0 does not give.
B1_LINT_DIR := $(B1_DIR)/lint

b1-lint: $(B0_DIR)/design.json $(B1_DIR)/design.json ## lint the B1 copy against the warnings of B0
	@mkdir -p $(B1_LINT_DIR)
	@echo "b1-lint: linting the B0 and the B1 copy"
	@$(call lint_command,$(B0_RTL_FILES),$(B1_LINT_DIR)/b0.log)
	@$(call lint_command,$(B1_RTL_FILES),$(B1_LINT_DIR)/b1.log)
	@$(call lint_messages,$(B1_LINT_DIR)/b0.log,$(B1_LINT_DIR)/b0.txt)
	@$(call lint_messages,$(B1_LINT_DIR)/b1.log,$(B1_LINT_DIR)/b1.txt)
	@comm -13 $(B1_LINT_DIR)/b0.txt $(B1_LINT_DIR)/b1.txt > $(B1_LINT_DIR)/new.txt
	@echo "b1-lint: $$(wc -l < $(B1_LINT_DIR)/b0.txt) warnings in B0, $$(wc -l < $(B1_LINT_DIR)/b1.txt) in B1, $$(wc -l < $(B1_LINT_DIR)/new.txt) new"
	@if [ -s $(B1_LINT_DIR)/new.txt ]; then cat $(B1_LINT_DIR)/new.txt; echo "b1-lint FAIL"; exit 1; fi
	@echo "b1-lint PASS"
