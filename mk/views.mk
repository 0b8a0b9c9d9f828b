# Hand-off views of the routed block

VIEWS_DIR := $(BUILD)/$(TOP)/views
VIEWS_REPORT_DIR := $(BUILD)/$(TOP)/views_reports
VIEWS_DB ?= $(BUILD)/$(TOP)/final/$(TOP).odb
VIEWS_SDC := constraints/glb_views.sdc
VIEWS_CORNERS := SS FF TT
VIEWS_COMMON := flow/settings.tcl $(VIEWS_SDC) $(FUNC_SDC) $(VIEWS_DB)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .sdc _pins.csv) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

# Run views script $(1) with the log $(2) and more settings $(3).
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) START_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(VIEWS_REPORT_DIR) \
	  VIEWS_SDC=$(VIEWS_SDC) $(3) $(call pnr_stage,$(1),$(2))
endef

# one session a corner, since the libraries of a second corner leak into the first one's model
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: flow/views_timing.tcl $(VIEWS_COMMON)
	$(call views_session,flow/views_timing.tcl,$(VIEWS_REPORT_DIR)/timing_$*.log,VIEWS_CORNER=$*)

$(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .sdc _pins.csv) &: flow/views_abstract.tcl flow/pin_order.tcl \
    $(VIEWS_COMMON) $(VIEWS_DIR)/$(TOP)_SS.spef
	$(call views_session,flow/views_abstract.tcl,$(VIEWS_REPORT_DIR)/abstract.log,SPEF_FILE=$(VIEWS_DIR)/$(TOP)_SS.spef)

.PHONY: views

views: $(VIEWS_FILES) ## LEF, Liberty and SPEF per corner, netlist, SDC and pin order of VIEWS_DB

# checks of the views: structure, then port timing of the model against the routed block
VIEWS_CHECK_DIR := $(BUILD)/$(TOP)/views_check
VIEWS_PORTS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* FUNC_SDC=$(FUNC_SDC)

$(VIEWS_CHECK_DIR)/ports_block_%.csv: scripts/views_ports.tcl $(FUNC_SDC) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef
	@mkdir -p $(@D)
	@echo "views check: timing the routed block at $*"
	$(VIEWS_PORTS_ENV) VIEWS_SIDE=block PORTS_FILE=$@ \
	  sta -no_init -exit scripts/views_ports.tcl > $(@D)/ports_block_$*.log 2>&1 || { tail -20 $(@D)/ports_block_$*.log; exit 1; }

$(VIEWS_CHECK_DIR)/ports_model_%.csv: scripts/views_ports.tcl $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	@echo "views check: timing the model at $* in a wrapper"
	$(VIEWS_PORTS_ENV) VIEWS_SIDE=model PORTS_FILE=$@ WRAPPER_FILE=$(@D)/glb_wrapper_$*.v \
	  sta -no_init -exit scripts/views_ports.tcl > $(@D)/ports_model_$*.log 2>&1 || { tail -20 $(@D)/ports_model_$*.log; exit 1; }

$(VIEWS_CHECK_DIR)/compare_%.csv: scripts/compare_views.py $(VIEWS_CHECK_DIR)/ports_block_%.csv $(VIEWS_CHECK_DIR)/ports_model_%.csv
	$(PYTHON) scripts/compare_views.py --corner $* --tolerance $(VIEWS_TOLERANCE) \
	  --block $(VIEWS_CHECK_DIR)/ports_block_$*.csv --model $(VIEWS_CHECK_DIR)/ports_model_$*.csv --report $@

# optimism of the model allowed at each port, in ps
VIEWS_TOLERANCE := 5

VIEWS_CHECK_ENV = TECH_LEF=$(TECH_LEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(VIEWS_DB:.odb=.def)
VIEWS_BROKEN_DIR := $(VIEWS_CHECK_DIR)/broken

# Run the structure check on abstract $(1) and pin order $(2).
views_structure = $(VIEWS_CHECK_ENV) VIEWS_LEF=$(1) VIEWS_PINS=$(2) openroad -no_init -no_splash -exit scripts/check_views.tcl

.PHONY: views-check

views-check: $(VIEWS_FILES) scripts/check_views.tcl scripts/compare_views.py ## read the views back and time the model against the routed block
	@mkdir -p $(VIEWS_BROKEN_DIR)
	$(call views_structure,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_pins.csv) 2>&1 | tee $(VIEWS_CHECK_DIR)/structure.log
	@echo "views check: a pin order without its first pin must fail"
	sed 2d $(VIEWS_DIR)/$(TOP)_pins.csv > $(VIEWS_BROKEN_DIR)/$(TOP)_pins.csv
	@if $(call views_structure,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_BROKEN_DIR)/$(TOP)_pins.csv) > $(VIEWS_BROKEN_DIR)/structure.log 2>&1; then \
	  echo "views check FAIL: the broken pin order passed, see $(VIEWS_BROKEN_DIR)/structure.log"; exit 1; fi
	@grep "FAIL" $(VIEWS_BROKEN_DIR)/structure.log
	$(MAKE) --no-print-directory $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/compare_$(corner).csv)
	@echo "views check: a model arc 20 ps faster than the block's must fail"
	awk -F, -v OFS=, 'NR == 1 || $$2 != "output" || $$3 == "" || done { print; next } { $$3 -= 20; done = 1; print }' \
	  $(VIEWS_CHECK_DIR)/ports_model_SS.csv > $(VIEWS_BROKEN_DIR)/ports_model_SS.csv
	@if $(PYTHON) scripts/compare_views.py --corner SS --tolerance $(VIEWS_TOLERANCE) \
	    --block $(VIEWS_CHECK_DIR)/ports_block_SS.csv --model $(VIEWS_BROKEN_DIR)/ports_model_SS.csv \
	    --report $(VIEWS_BROKEN_DIR)/compare_SS.csv > $(VIEWS_BROKEN_DIR)/compare.log; then \
	  echo "views check FAIL: the broken model passed, see $(VIEWS_BROKEN_DIR)/compare.log"; exit 1; fi
	@grep "FAIL" $(VIEWS_BROKEN_DIR)/compare.log
	@echo "views check PASS"
