# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MURPHI_MODELS := glb_messages glb_pipeline
MURPHI_SOURCES := $(foreach model,$(MURPHI_MODELS),model/murphi/$(model).m)

# Each variant removes one rule of the design and must fail with this message.
glb_messages_MUTANTS := 1 2 3 4 5
glb_messages_EXPECT_1 := append to a chain under walk
glb_messages_EXPECT_2 := deadlock
glb_messages_EXPECT_3 := walk of an empty chain
glb_messages_EXPECT_4 := walk read a free record
glb_messages_EXPECT_5 := walk read a free record
glb_pipeline_MUTANTS := 1 2 3 4 5 6 7 8
glb_pipeline_EXPECT_1 := read of undefined value in word
glb_pipeline_EXPECT_2 := append to a chain under walk
glb_pipeline_EXPECT_3 := invariant "one unfilled entry per line" failed
glb_pipeline_EXPECT_4 := walk of an empty chain
glb_pipeline_EXPECT_5 := append to a chain under walk
glb_pipeline_EXPECT_6 := walk read a free record
glb_pipeline_EXPECT_7 := link read and write of one record at the same edge
glb_pipeline_EXPECT_8 := lane served twice or without a lookup

model_name = $(word 1,$(subst -, ,$(1)))
model_mutant = $(word 2,$(subst -, ,$(1)))

# A variant can fail on more than one check at the same depth, and the search order of
# several threads picks one at random, so variants run on one thread.
model_threads = $(if $(filter 0,$(call model_mutant,$(1))),$(MODEL_THREADS),1)

MODEL_DESIGN_RESULTS := $(foreach model,$(MURPHI_MODELS),$(MODEL_DIR)/$(model)-0/result.txt)
MODEL_MUTANT_RESULTS := $(foreach model,$(MURPHI_MODELS),$(foreach mutant,$($(model)_MUTANTS),$(MODEL_DIR)/$(model)-$(mutant)/result.txt))

.PHONY: model model-reference

model: $(MODEL_DESIGN_RESULTS) $(MODEL_MUTANT_RESULTS) ## check the two protocol models and see each variant fail
	@cat $(MODEL_DESIGN_RESULTS) $(MODEL_MUTANT_RESULTS)

model-reference: ## self-test of the reference model and the check of tests/cases
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v
	$(PYTHON) model/glb_model.py cases --check tests/cases

# Copy the model with its variant number, and stop if the constant is not found.
$(MODEL_DIR)/%/model.m: $(MURPHI_SOURCES)
	@mkdir -p $(@D)
	sed -E 's/^(  MUTANT: )0;/\1$(call model_mutant,$*);/' model/murphi/$(call model_name,$*).m > $@
	grep -q '^  MUTANT: $(call model_mutant,$*);' $@

# Install the checker when it is missing, then build the verifier.
$(MODEL_DIR)/%/verifier: $(MODEL_DIR)/%/model.m
	command -v rumur > /dev/null || apt-get install -y rumur
	rumur --quiet --threads $(call model_threads,$*) --deadlock-detection stuck --output $(@D)/verifier.c $<
	gcc -O2 -mcx16 -o $@ $(@D)/verifier.c -lpthread

# Run the design, which must finish within the limit without an error.
$(MODEL_DIR)/%-0/result.txt: $(MODEL_DIR)/%-0/verifier
	@echo "model $*: running"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(@D)/run.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^\s+[0-9]+ states, ' $(@D)/run.log | sed -E 's/^\s+//'); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(@D)/run.log; then \
	  sed -n '/error trace for the error/,+3p;/liveness property/,+1p' $(@D)/run.log; \
	  echo "model $*: FAIL (exit $$status), see $(@D)/run.log"; exit 1; fi; \
	echo "model $*: pass, $$explored" | tee $@

# Run a variant, which must fail with its own message.
$(MODEL_DIR)/%/result.txt: $(MODEL_DIR)/%/verifier
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(@D)/run.log 2>&1 || status=$$?; \
	expect='$($(call model_name,$*)_EXPECT_$(call model_mutant,$*))'; \
	if [ $$status -eq 124 ]; then echo "variant $*: FAIL, no result after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF "$$expect" $(@D)/run.log; then \
	  echo "variant $*: FAIL, expected \"$$expect\" (exit $$status), see $(@D)/run.log"; exit 1; fi; \
	echo "variant $*: fails as expected with \"$$expect\"" | tee $@
