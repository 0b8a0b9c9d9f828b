# Threshold flavours of the routed netlist

# The specification allows SLVT on at most 28% of the cells. Synthesis uses little SLVT, but the
# clock trees and the port buffers of the layout are SLVT, so the share is taken from the final netlist.
SLVT_LIMIT_PCT := 28
VT_NETLIST ?= $(BUILD)/$(TOP)/final/$(TOP).v
VT_REPORT ?= $(BUILD)/$(TOP)/final/vt_share.txt
VT_CHECK_DIR := $(CHECK_DIR)/vt

vt_count = $(PYTHON) scripts/count_cells.py $(1) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --slvt-limit $(SLVT_LIMIT_PCT)

# Count a copy of the netlist as it stands, like the other checks, so that no layout is started.
$(VT_CHECK_DIR)/$(TOP).v: check-netlists
	$(call take_netlist,$(VT_NETLIST))

$(VT_REPORT): $(VT_CHECK_DIR)/$(TOP).v scripts/count_cells.py
	@mkdir -p $(@D)
	@echo "vt-share: counting the cells of each flavour in $(VT_NETLIST)"
	@echo "source                $(VT_NETLIST)" > $@.log
	@$(call vt_count,$<) >> $@.log || { cat $@.log; exit 1; }
	@mv $@.log $@

# Each broken copy must fail with its own message: one cell of a flavour that has no view here,
# and every LVT cell turned SLVT.
vt_unknown_failure := no Liberty view of
vt_slvt_failure := VT SHARE FAIL

$(VT_CHECK_DIR)/unknown/$(TOP).v: $(VT_CHECK_DIR)/$(TOP).v
	@mkdir -p $(@D)
	sed -E '0,/_ASAP7_75t_L /s//_ASAP7_75t_R /' $< > $@
	grep -q '_ASAP7_75t_R ' $@

$(VT_CHECK_DIR)/slvt/$(TOP).v: $(VT_CHECK_DIR)/$(TOP).v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $< > $@
	! grep -q '_ASAP7_75t_L ' $@

$(VT_CHECK_DIR)/%/result.txt: $(VT_CHECK_DIR)/%/$(TOP).v scripts/count_cells.py
	@echo "vt-share: counting the broken copy $<"
	@status=0; \
	$(call vt_count,$<) > $(@D)/count.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(vt_$*_failure)' $(@D)/count.log; then \
	  echo "vt-share variant $*: FAIL, it was not caught (exit $$status), see $(@D)/count.log"; exit 1; fi; \
	echo "vt-share variant $*: caught, $$(grep -F '$(vt_$*_failure)' $(@D)/count.log)" | tee $@

.PHONY: vt-share vt-share-variants b0-vt-share

vt-share: $(VT_REPORT) ## cells and area of each threshold flavour in the final netlist, SLVT at most 28%
	@cat $<

vt-share-variants: $(VT_CHECK_DIR)/unknown/result.txt $(VT_CHECK_DIR)/slvt/result.txt ## see vt-share fail on an unknown cell and on too much SLVT
	@echo "vt-share-variants PASS: $(words $^) broken netlists caught"

b0-vt-share: $(B0_DIR)/design.json ## flavours of the final B0 netlist
	$(B0_MAKE) vt-share
