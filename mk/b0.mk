# Revision B0

B0_DIR := $(BUILD)/b0
B0_PATCH := eco/b0/rtl.patch
B0_SYNTH_DIR := $(B0_DIR)/synth

# sources of the copy, with the files that the patch adds placed ahead of the top
B0_NEW_FILES := rtl/glb_prefetch.sv
B0_RTL_FILES := $(addprefix $(B0_DIR)/,$(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $(B0_NEW_FILES) rtl/$(TOP).sv)

# testbench of B0: the A0 testbench with a patch of its own, in a copy of tb/
B0_TB_PATCH := eco/b0/tb.patch
B0_TB_MARK := $(B0_DIR)/tb/.patched
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
B0_BENCH_FILES := $(addprefix $(B0_DIR)/,$(BENCH_FILES))

.PHONY: b0-rtl b0-lint b0-synth b0-bench-a0 b0-bench b0-smoke b0-edit b0-patch b0-bench-edit b0-bench-patch

b0-rtl: $(B0_DIR)/design.json ## copy the RTL and the testbench and apply the B0 patches to the copies

b0-synth: $(B0_SYNTH_DIR)/$(TOP).v $(B0_SYNTH_DIR)/counts.json ## synthesize the B0 copy and count its cells

# Copy the A0 RTL and apply the patch, which must apply without fuzz, so that a change
# to the A0 RTL under a hunk stops the build. The design description points at the copy
# and at the patched testbench.
$(B0_DIR)/design.json: design.json $(B0_PATCH) $(RTL_FILES) $(B0_TB_MARK)
	@echo "b0: copying the RTL into $(B0_DIR)/rtl and applying $(B0_PATCH)"
	rm -rf $(B0_DIR)/patched
	@mkdir -p $(B0_DIR)/patched
	cp -r rtl $(B0_DIR)/patched/rtl
	patch -d $(B0_DIR)/patched -p1 --batch --forward --fuzz=0 --dry-run -i $(abspath $(B0_PATCH)) > /dev/null
	patch -d $(B0_DIR)/patched -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_PATCH))
	@# replace only the files whose content changed, so that the B0 layout is not rebuilt for nothing
	rsync -r --checksum --delete $(B0_DIR)/patched/rtl/ $(B0_DIR)/rtl/
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); count = int(sys.argv[2]); design["files"] = sys.argv[3:3 + count]; design["bench"]["files"] = sys.argv[3 + count:]; print(json.dumps(design, indent=2))' \
	  design.json $(words $(B0_RTL_FILES)) $(B0_RTL_FILES) $(B0_BENCH_FILES) > $@

$(B0_RTL_FILES): $(B0_DIR)/design.json ;

# Copy the A0 testbench and apply its B0 patch in the same way.
$(B0_TB_MARK): $(BENCH_FILES) $(B0_TB_PATCH)
	@echo "b0: copying the testbench into $(B0_DIR)/tb and applying $(B0_TB_PATCH)"
	rm -rf $(B0_DIR)/tb
	@mkdir -p $(B0_DIR)
	cp -r tb $(B0_DIR)/tb
	patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --dry-run -i $(abspath $(B0_TB_PATCH)) > /dev/null
	patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_TB_PATCH))
	touch $@

$(B0_BENCH_FILES): $(B0_TB_MARK) ;

$(B0_SYNTH_DIR)/$(TOP).v: $(B0_DIR)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,$(@D),$(B0_RTL_FILES))

# Lint both revisions with every warning on, and fail on any warning of the copy that A0
# does not give as well. Messages are compared without their paths and line numbers.
B0_LINT_DIR := $(B0_DIR)/lint
LINT_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)
lint_command = verilator --lint-only -Wall --top-module $(TOP) $(LINT_MODELS) $(1) > $(2) 2>&1 || true
lint_messages = grep -E '^%(Warning|Error)' $(1) | grep -v 'Exiting due to' \
  | sed -E 's|^(%[A-Za-z-]+): ([^ ]*/)?([^/ :]+):[0-9]+:[0-9]+: |\1: \3: |' | sort -u > $(2)

b0-lint: $(B0_DIR)/design.json ## lint the B0 copy against the warnings of A0
	@mkdir -p $(B0_LINT_DIR)
	@echo "b0-lint: linting A0 and the B0 copy"
	@$(call lint_command,$(RTL_FILES),$(B0_LINT_DIR)/a0.log)
	@$(call lint_command,$(B0_RTL_FILES),$(B0_LINT_DIR)/b0.log)
	@$(call lint_messages,$(B0_LINT_DIR)/a0.log,$(B0_LINT_DIR)/a0.txt)
	@$(call lint_messages,$(B0_LINT_DIR)/b0.log,$(B0_LINT_DIR)/b0.txt)
	@comm -13 $(B0_LINT_DIR)/a0.txt $(B0_LINT_DIR)/b0.txt > $(B0_LINT_DIR)/new.txt
	@echo "b0-lint: $$(wc -l < $(B0_LINT_DIR)/a0.txt) warnings in A0, $$(wc -l < $(B0_LINT_DIR)/b0.txt) in B0, $$(wc -l < $(B0_LINT_DIR)/new.txt) new"
	@if [ -s $(B0_LINT_DIR)/new.txt ]; then cat $(B0_LINT_DIR)/new.txt; echo "b0-lint FAIL"; exit 1; fi
	@echo "b0-lint PASS"

# The A0 testbench runs on four designs: A0 and B0, each with the testbench as it is and
# with a copy whose configuration packets always carry a clear prefetch enable. A port
# digest beside the testbench folds every port at every clock edge, so two runs with the
# same digest behaved cycle for cycle alike at the pins.
B0_BENCH_DIR := $(B0_DIR)/bench
B0_DIGEST := eco/b0/port_digest.sv
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_CLEAR_FILES := $(patsubst tb/glb_tb_pkg.sv,$(B0_BENCH_DIR)/clear/glb_tb_pkg.sv,$(BENCH_FILES))

# Copy the testbench package with the enable bit of every packet held clear, and stop if
# the line is not found. The random draws stay as they are, so the stimulus is the same.
$(B0_BENCH_DIR)/clear/glb_tb_pkg.sv: tb/glb_tb_pkg.sv
	@mkdir -p $(@D)
	sed -E "s/(SET_PREFETCH: packet\.index\[32\] = )operand\[0\];/\11'b0;/" $< > $@
	grep -q "SET_PREFETCH: packet.index\[32\] = 1'b0;" $@

# Run every run of the testbench on files $(2) into folder $(1), one line per run with its
# verdict and digest. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
define bench_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/\+//g; s/ /,/g'); \
	  status=0; \
	  timeout $(CHECK_TIME_LIMIT) $(call check_sim,glb_port_digest,$(B0_DIGEST) $(2)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
	    < /dev/null > $(1)/$$name.log 2>&1 || status=$$?; \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then verdict=PASS; fi; \
	  digest=$$(grep '^DIGEST end' $(1)/$$name.log | awk '{print $$NF}'); \
	  echo "$$name $$verdict $${digest:-none}" >> $(1)/results.txt; \
	  echo "$(notdir $(1)): $$name $$verdict, digest $${digest:-none}"; \
	done < $(1)/runs.txt
endef

$(B0_BENCH_DIR)/a0/results.txt: $(RTL_FILES) $(BENCH_FILES) $(B0_DIGEST)
	$(call bench_runs,$(@D),$(BENCH_FILES) $(RTL_FILES))

$(B0_BENCH_DIR)/a0-clear/results.txt: $(RTL_FILES) $(BENCH_CLEAR_FILES) $(B0_DIGEST)
	$(call bench_runs,$(@D),$(BENCH_CLEAR_FILES) $(RTL_FILES))

$(B0_BENCH_DIR)/b0/results.txt: $(B0_DIR)/design.json $(BENCH_FILES) $(B0_DIGEST)
	$(call bench_runs,$(@D),$(BENCH_FILES) $(B0_RTL_FILES))

$(B0_BENCH_DIR)/b0-clear/results.txt: $(B0_DIR)/design.json $(BENCH_CLEAR_FILES) $(B0_DIGEST)
	$(call bench_runs,$(@D),$(BENCH_CLEAR_FILES) $(B0_RTL_FILES))

# Every run must pass on A0, on A0 with the cleared copy and on B0 with the cleared copy,
# and B0 must give the A0 digest of the cleared copy in every run. A run that never sets
# the enable, whose A0 digest does not change when the enable is cleared, must also pass
# on B0 as it is with the A0 digest. A run that sets the enable is shown and not judged,
# because the A0 testbench takes every read of a line that no group asked for as an error.
B0_BENCH_RESULTS := $(foreach design,a0 a0-clear b0 b0-clear,$(B0_BENCH_DIR)/$(design)/results.txt)

b0-bench-a0: $(B0_BENCH_RESULTS) ## run the A0 testbench on B0 and compare its ports with A0 cycle for cycle
	@paste -d ' ' $(B0_BENCH_RESULTS) | awk ' \
	  BEGIN { printf "%-26s %-9s %-9s %-9s %-9s %s\n", "run", "A0", "A0 clear", "B0", "B0 clear", "B0 ports against A0"; bad = 0 } \
	  { enable = ($$3 != $$6); \
	    clear = ($$12 == $$6 && $$12 != "none"); same = ($$9 == $$3 && $$9 != "none"); \
	    note = clear ? "same with the enable clear" : "DIFFER with the enable clear"; \
	    if (enable) note = note ", the run sets the enable, " (same ? "same as it is (not judged)" : "differ as it is (not judged)"); \
	    else note = note (same ? ", same as it is" : ", DIFFER as it is"); \
	    if ($$2 != "PASS" || $$5 != "PASS" || $$11 != "PASS" || !clear) bad++; \
	    else if (!enable && ($$8 != "PASS" || !same)) bad++; \
	    printf "%-26s %-9s %-9s %-9s %-9s %s\n", $$1, $$2, $$5, $$8, $$11, note } \
	  END { if (bad) { print "b0-bench-a0 FAIL: " bad " of " NR " runs"; exit 1 } print "b0-bench-a0 PASS: " NR " runs" }' \
	  | tee $(B0_BENCH_DIR)/summary.txt

# Run every run of the B0 testbench on the B0 copy, one line per run with its verdict and
# time. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
B0_OWN_BENCH_DIR := $(B0_BENCH_DIR)/b0-tb

$(B0_OWN_BENCH_DIR)/results.txt: $(B0_DIR)/design.json
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $(@D)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/\+//g; s/ /,/g'); \
	  status=0; start=$$SECONDS; \
	  timeout $(CHECK_TIME_LIMIT) $(call check_sim,glb_tb,$(B0_RTL_FILES) $(B0_BENCH_FILES)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
	    < /dev/null > $(@D)/$$name.log 2>&1 || status=$$?; \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@D)/$$name.log && ! grep -q 'BENCH FAIL' $(@D)/$$name.log; then verdict=PASS; fi; \
	  echo "$$name $$verdict $$((SECONDS - start))" >> $(@D)/results.txt; \
	  echo "b0-bench: $$name $$verdict ($$((SECONDS - start)) s)"; \
	  grep -m 3 ERROR $(@D)/$$name.log || true; \
	done < $(@D)/runs.txt

b0-bench: $(B0_OWN_BENCH_DIR)/results.txt ## run the B0 testbench on the B0 copy
	@grep -h '^FIGURE' $(B0_OWN_BENCH_DIR)/test=workload.log
	@awk '$$2 != "PASS" { bad++ } END { if (bad) { print "b0-bench FAIL: " bad " of " NR " runs"; exit 1 } print "b0-bench PASS: " NR " runs" }' $<

# directed run of the probes on the B0 copy
B0_SMOKE_DIR := $(B0_DIR)/smoke
B0_SMOKE_TB := eco/b0/prefetch_smoke_tb.sv

$(B0_SMOKE_DIR)/result.txt: $(B0_DIR)/design.json $(B0_SMOKE_TB) $(LINT_MODELS)
	@mkdir -p $(@D)
	$(call check_run,glb_prefetch_smoke_tb,check_sim,$(B0_SMOKE_TB) $(LINT_MODELS) $(B0_RTL_FILES),$(@D),SMOKE)

b0-smoke: $(B0_SMOKE_DIR)/result.txt ## directed run: probe reads, entries freed without a walk, invalidate behind a probe
	@cat $<

# Edit B0 on a pair of copies: b0-edit puts the A0 RTL into a/ and the patched copy into
# b/, and b0-patch writes the patch from the pair after b/ has been edited.
B0_EDIT_DIR := $(B0_DIR)/edit

b0-edit: $(B0_DIR)/design.json ## copy A0 and the patched B0 RTL side by side for editing
	rm -rf $(B0_EDIT_DIR)
	@mkdir -p $(B0_EDIT_DIR)/a $(B0_EDIT_DIR)/b
	cp -r rtl $(B0_EDIT_DIR)/a/rtl
	cp -r $(B0_DIR)/rtl $(B0_EDIT_DIR)/b/rtl

b0-patch: ## write the B0 patch from the edited copy
	test -d $(B0_EDIT_DIR)/b/rtl
	cd $(B0_EDIT_DIR) && { git diff --no-index --no-color --src-prefix= --dst-prefix= a/rtl b/rtl || true; } \
	  | sed -E 's#^diff --git b/rtl/(.*) b/rtl/#diff --git a/rtl/\1 b/rtl/#' > $(abspath $(B0_PATCH))
	grep -q '^+++ b/rtl/' $(B0_PATCH)

# The same pair for the testbench: b0-bench-edit puts the A0 testbench into a/ and the
# patched copy into b/, and b0-bench-patch writes the testbench patch from the pair.
B0_BENCH_EDIT_DIR := $(B0_DIR)/bench-edit

b0-bench-edit: $(B0_DIR)/design.json ## copy the A0 and the patched B0 testbench side by side for editing
	rm -rf $(B0_BENCH_EDIT_DIR)
	@mkdir -p $(B0_BENCH_EDIT_DIR)/a $(B0_BENCH_EDIT_DIR)/b
	cp -r tb $(B0_BENCH_EDIT_DIR)/a/tb
	cp -r $(B0_DIR)/tb $(B0_BENCH_EDIT_DIR)/b/tb
	rm -f $(B0_BENCH_EDIT_DIR)/b/tb/.patched

b0-bench-patch: ## write the B0 testbench patch from the edited copy
	test -d $(B0_BENCH_EDIT_DIR)/b/tb
	cd $(B0_BENCH_EDIT_DIR) && { git diff --no-index --no-color --src-prefix= --dst-prefix= a/tb b/tb || true; } \
	  | sed -E 's#^diff --git b/tb/(.*) b/tb/#diff --git a/tb/\1 b/tb/#' > $(abspath $(B0_TB_PATCH))
	grep -q '^+++ b/tb/' $(B0_TB_PATCH)
