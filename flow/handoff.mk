# hyrrokkin_lz: views of the final layout for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK_DIR := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow fast
HANDOFF_PINS := 463
HANDOFF_RC_RULES := $(KIT_DIR)/rcx_patterns.rules

HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach sdc,$(SDC_FILES),$(HANDOFF_DIR)/$(TOP)_$(notdir $(sdc)))
HANDOFF_MODEL_SDC := $(HANDOFF_WORK_DIR)/func_model.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SDCS) \
  $(HANDOFF_SPEFS) $(HANDOFF_LEF) $(HANDOFF_MODELS)

.PHONY: handoff

# Copies
$(HANDOFF_DIR)/$(TOP).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract and parasitics
$(eval $(call stamp_rule,handoff_views,$(LAYOUT_DIR)/final.odb flow/scripts/handoff_views.tcl \
  $(ROUTE_COMMON) $(FLOW_COMMON) $(HANDOFF_RC_RULES),LAYOUT_VERSION HANDOFF_CORNERS))

$(HANDOFF_LEF) $(HANDOFF_SPEFS) &: $(STAMP_DIR)/handoff_views.hash
	$(call run_stage,handoff_views,HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) $(FLOW_DIR)/scripts/handoff_views.tcl)

# Timing models
# write_timing_model can count the clock port's driving cell into every arc,
# which hides hold at the top. The models are timed from a copy of the
# functional constraints without set_driving_cell, and the top sets its own.
$(HANDOFF_MODEL_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# One session a corner, each with only its own libraries loaded. Each corner
# waits for the one before, so that no two sessions share the threads.
define handoff_model
$(eval $(call stamp_rule,handoff_model_$(1),$(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_$(1).spef \
  $(HANDOFF_MODEL_SDC) flow/scripts/handoff_model.tcl $(ROUTE_COMMON) $(FLOW_COMMON),LAYOUT_VERSION))
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(STAMP_DIR)/handoff_model_$(1).hash | $(2)
	$$(call run_stage,handoff_model_$(1),HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  $(LAYOUT) $(FLOW_DIR)/scripts/handoff_model.tcl)
endef
HANDOFF_PREVIOUS :=
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner),$(HANDOFF_PREVIOUS))) \
  $(eval HANDOFF_PREVIOUS := $(HANDOFF_DIR)/$(TOP)_$(corner).lib))

# Every view present and the abstract true to the layout
handoff: $(HANDOFF_FILES)
	$(call run_stage,handoff_check,HANDOFF_FILES="$(HANDOFF_FILES)" HANDOFF_DEF=$(LAYOUT_DIR)/final.def \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_TECH_LEF=$(TECH_LEF) \
	  HANDOFF_PINS=$(HANDOFF_PINS) HANDOFF_MODELS="$(HANDOFF_MODELS)" HANDOFF_MODEL_SDCS=$(HANDOFF_MODEL_SDC) \
	  tclsh flow/scripts/handoff_check.tcl)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_check.log
