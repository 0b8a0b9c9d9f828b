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

