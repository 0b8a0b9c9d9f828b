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

.PHONY: b1-rtl b1-synth b1-cone b1-bench b1-bench-on-b0 b1-bench-b0 b1-function b1-smoke b1-lint b1-edit b1-patch b1-bench-edit b1-bench-patch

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

# Copy the A0 testbench and apply the B0 testbench patch, then the B1 one.
$(B1_TB_MARK): $(BENCH_FILES) $(B0_TB_PATCH) $(B1_TB_PATCH)
	@echo "b1: copying the testbench into $(B1_DIR)/tb and applying $(B0_TB_PATCH) and $(B1_TB_PATCH)"
	rm -rf $(B1_DIR)/tb
	@mkdir -p $(B1_DIR)
	cp -r tb $(B1_DIR)/tb
	$(call apply_patch,$(B1_DIR),$(B0_TB_PATCH))
	$(call apply_patch,$(B1_DIR),$(B1_TB_PATCH))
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

# The same pair for the testbench: b1-bench-edit puts the B0 testbench into a/ and the B1
# copy into b/, and b1-bench-patch writes the B1 testbench patch from the pair.
B1_BENCH_EDIT_DIR := $(B1_DIR)/bench-edit

b1-bench-edit: $(B0_DIR)/design.json $(B1_DIR)/design.json ## copy the B0 and the B1 testbench side by side for editing
	rm -rf $(B1_BENCH_EDIT_DIR)
	@mkdir -p $(B1_BENCH_EDIT_DIR)/a $(B1_BENCH_EDIT_DIR)/b
	cp -r $(B0_DIR)/tb $(B1_BENCH_EDIT_DIR)/a/tb
	cp -r $(B1_DIR)/tb $(B1_BENCH_EDIT_DIR)/b/tb
	rm -f $(B1_BENCH_EDIT_DIR)/a/tb/.patched $(B1_BENCH_EDIT_DIR)/b/tb/.patched

b1-bench-patch: ## write the B1 testbench patch from the edited copy
	test -d $(B1_BENCH_EDIT_DIR)/b/tb
	cd $(B1_BENCH_EDIT_DIR) && { git diff --no-index --no-color --src-prefix= --dst-prefix= a/tb b/tb || true; } \
	  | sed -E 's#^diff --git b/tb/(.*) b/tb/#diff --git a/tb/\1 b/tb/#' > $(abspath $(B1_TB_PATCH))
	grep -q '^+++ b/tb/' $(B1_TB_PATCH)

# Run every run of the B1 testbench on the B1 copy, one line per run with its verdict and
# time. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
B1_BENCH_DIR := $(B1_DIR)/bench
B1_OWN_BENCH_DIR := $(B1_BENCH_DIR)/b1-tb

# Run the B1 testbench on RTL files $(2) into folder $(1).
define b1_bench_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(B1_DIR)/design.json > $(1)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/\+//g; s/ /,/g'); \
	  status=0; start=$$SECONDS; \
	  timeout $(CHECK_TIME_LIMIT) $(call check_sim,glb_tb,$(2) $(B1_BENCH_FILES)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
	    < /dev/null > $(1)/$$name.log 2>&1 || status=$$?; \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then verdict=PASS; fi; \
	  echo "$$name $$verdict $$((SECONDS - start))" >> $(1)/results.txt; \
	  echo "$(notdir $(1)): $$name $$verdict ($$((SECONDS - start)) s)"; \
	  grep -m 3 ERROR $(1)/$$name.log || true; \
	done < $(1)/runs.txt
endef

$(B1_OWN_BENCH_DIR)/results.txt: $(B1_DIR)/design.json
	$(call b1_bench_runs,$(@D),$(B1_RTL_FILES))

b1-bench: $(B1_OWN_BENCH_DIR)/results.txt ## run the B1 testbench on the B1 copy
	@grep -h '^FIGURE' $(B1_OWN_BENCH_DIR)/test=workload.log
	@awk '$$2 != "PASS" { bad++ } END { if (bad) { print "b1-bench FAIL: " bad " of " NR " runs"; exit 1 } print "b1-bench PASS: " NR " runs" }' $<

# The B1 testbench on the B0 copy, which must fail: B0 probes the first line of the next page.
B1_ON_B0_DIR := $(B1_BENCH_DIR)/b0

$(B1_ON_B0_DIR)/results.txt: $(B0_DIR)/design.json $(B1_DIR)/design.json
	$(call b1_bench_runs,$(@D),$(B0_RTL_FILES))

b1-bench-on-b0: $(B1_ON_B0_DIR)/results.txt ## run the B1 testbench on B0, where the page rule must fail it
	@grep -h '^FIGURE' $(B1_ON_B0_DIR)/test=workload.log || true
	@awk '$$2 != "PASS" { bad++ } END { print "b1-bench-on-b0: " bad + 0 " of " NR " runs fail"; if (!bad) { print "b1-bench-on-b0 FAIL: B0 passed the B1 testbench"; exit 1 } }' $<

# The B0 testbench runs on B0 and on B1 with the port digest of B0 and a watch of the index
# port, which counts the lanes on the last line of a page in lookups accepted with the
# prefetch enable set. Only such a miss offers a probe in B0 and none in B1, so a run
# without such a lane on B0 must pass on B1 with the B0 digest. A run with one is shown and
# not judged, because the B0 testbench expects the probe that B1 leaves out.
B1_PAGE_WATCH := eco/b1/page_watch.sv

define page_watch_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(B0_DIR)/design.json > $(1)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/\+//g; s/ /,/g'); \
	  status=0; \
	  timeout $(CHECK_TIME_LIMIT) $(call check_sim,glb_page_watch,$(B0_DIGEST) $(B1_PAGE_WATCH) $(B0_BENCH_FILES) $(2)) $$plusargs \
	    +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(1)/$$name.log 2>&1 || status=$$?; \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then verdict=PASS; fi; \
	  digest=$$(grep '^DIGEST end' $(1)/$$name.log | awk '{print $$NF}'); \
	  lanes=$$(grep '^PAGE END' $(1)/$$name.log | awk '{print $$3}'); \
	  echo "$$name $$verdict $${digest:-none} $${lanes:-none}" >> $(1)/results.txt; \
	  echo "$(notdir $(1)): $$name $$verdict, digest $${digest:-none}, $${lanes:-no} page-end lanes"; \
	done < $(1)/runs.txt
endef

$(B1_BENCH_DIR)/b0-tb-on-b0/results.txt: $(B0_DIR)/design.json $(B0_DIGEST) $(B1_PAGE_WATCH)
	$(call page_watch_runs,$(@D),$(B0_RTL_FILES))

$(B1_BENCH_DIR)/b0-tb-on-b1/results.txt: $(B0_DIR)/design.json $(B1_DIR)/design.json $(B0_DIGEST) $(B1_PAGE_WATCH)
	$(call page_watch_runs,$(@D),$(B1_RTL_FILES))

B1_BENCH_B0_RESULTS := $(B1_BENCH_DIR)/b0-tb-on-b0/results.txt $(B1_BENCH_DIR)/b0-tb-on-b1/results.txt

b1-bench-b0: $(B1_BENCH_B0_RESULTS) ## run the B0 testbench on B1 and compare its ports with B0 cycle for cycle
	@paste -d ' ' $(B1_BENCH_B0_RESULTS) | awk ' \
	  BEGIN { printf "%-26s %-6s %-6s %-10s %s\n", "run", "B0", "B1", "page ends", "B1 ports against B0"; bad = 0 } \
	  { same = ($$7 == $$3 && $$3 != "none"); judged = ($$4 == "0"); \
	    note = same ? "same" : "DIFFER"; \
	    if (!judged) note = note " (not judged: misses at a page end)"; \
	    if ($$2 != "PASS" || $$4 == "none" || $$8 == "none") bad++; \
	    else if (judged && ($$6 != "PASS" || !same)) bad++; \
	    printf "%-26s %-6s %-6s %-10s %s\n", $$1, $$2, $$6, $$4, note } \
	  END { if (bad) { print "b1-bench-b0 FAIL: " bad " of " NR " runs"; exit 1 } print "b1-bench-b0 PASS: " NR " runs" }' \
	  | tee $(B1_BENCH_DIR)/summary.txt

# Sign-off's function checks on the B1 copy, from a configuration written here that holds
# the design description, the locked limits, the macro models and the bench goals of B1. It
# names no netlist or layout, so its goals are judged only in a run with the layout.
B1_FUNCTION_CONFIG := $(B1_DIR)/glb_b1_function.toml
B1_FUNCTION_CHECKS ?= design,bench
B1_FUNCTION_OUT ?= $(BUILD)/signoff/b1-function

$(B1_FUNCTION_CONFIG): mk/b1.mk
	@mkdir -p $(@D)
	@{ echo '# Gather line buffer, revision B1, function checks alone (written by mk/b1.mk)'; \
	  echo 'include = "signoff/glb.limits.toml"'; \
	  echo 'name = "glb_b1_function"'; \
	  echo 'design = "$$build/b1/design.json"'; \
	  echo ''; \
	  echo '[vars]'; \
	  echo 'build = "$(BUILD)"'; \
	  echo ''; \
	  echo '# the prefetcher must still serve first requests, and no read may reach an unmapped page'; \
	  echo '[[goal]]'; echo 'figure = "bench_prefetch_hit_share"'; echo 'min = 0.01'; echo ''; \
	  echo '[[goal]]'; echo 'figure = "bench_unmapped_reads"'; echo 'max = 0'; echo ''; \
	  echo '# the kit ships no usable model of either macro'; \
	  $(foreach macro,$(MACROS),echo '[[macro]]'; echo 'name = "$(macro)"'; echo 'model = ["tb/models/$(macro).sv"]'; echo '';) \
	} > $@
	signoff validate $@

b1-function: $(B1_DIR)/design.json $(B1_FUNCTION_CONFIG) ## sign-off's design and bench checks on the B1 copy, with its bench figures
	signoff run $(B1_FUNCTION_CONFIG) --only $(B1_FUNCTION_CHECKS) --out $(B1_FUNCTION_OUT) -j $(THREADS)
	@$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; print("\n".join("%s %s" % (key, figures[key]) for key in sorted(figures) if key.startswith("bench_")))' \
	  $(B1_FUNCTION_OUT)/report.json

# directed run of the B0 probes on the B1 copy, none of which starts at a page end
B1_SMOKE_DIR := $(B1_DIR)/smoke

$(B1_SMOKE_DIR)/result.txt: $(B1_DIR)/design.json $(B0_SMOKE_TB) $(LINT_MODELS)
	@mkdir -p $(@D)
	$(call check_run,glb_prefetch_smoke_tb,check_sim,$(B0_SMOKE_TB) $(LINT_MODELS) $(B1_RTL_FILES),$(@D),SMOKE)

b1-smoke: $(B1_SMOKE_DIR)/result.txt ## directed run of the B0 probes on the B1 copy
	@cat $<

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
