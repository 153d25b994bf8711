# hyrrokkin_lz: views of the final layout for chip integration
# HANDOFF_LAYOUT_DIR and SIGNOFF_RUN_DIR name another final layout and its
# sign-off run, HANDOFF_DIR, HANDOFF_WORK_DIR and HANDOFF_STAMP the folders
# and stage names of its views.

HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK_DIR ?= $(BUILD)/handoff_work
HANDOFF_STAMP ?= handoff
HANDOFF_REPORT_DIR := $(HANDOFF_DIR)/reports
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODEL_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_RAILS := VDD VSS
HANDOFF_PINS := 463
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/$(TOP)
# A path as the checkout sees it, for the lines that make prints
shown = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_COMMON := flow/handoff_settings.tcl flow/scripts/handoff_common.tcl $(ROUTE_COMMON) $(FLOW_COMMON)

HANDOFF_DB := $(HANDOFF_DIR)/$(TOP).odb
HANDOFF_DEF := $(HANDOFF_DIR)/$(TOP).def
HANDOFF_GDS := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_PLATFORM := $(HANDOFF_DIR)/platform/make_platform.tcl
HANDOFF_SDCS := $(foreach sdc,$(SDC_FILES),$(HANDOFF_DIR)/$(TOP)_$(notdir $(sdc)))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(HANDOFF_REPORT_DIR)/timing_$(mode)_$(corner).rpt))
HANDOFF_IR := $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_REPORT_DIR)/ir_$(rail).rpt)
HANDOFF_BUMPS := $(HANDOFF_DIR)/$(TOP)_bumps.toml
HANDOFF_MODEL_SDC := $(HANDOFF_WORK_DIR)/func_model.sdc
HANDOFF_CHECK_SDC := $(HANDOFF_WORK_DIR)/func_check.sdc
HANDOFF_FILES := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SDCS) \
  $(HANDOFF_SPEFS) $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_PLATFORM) $(HANDOFF_TIMING) $(HANDOFF_IR) $(HANDOFF_BUMPS)

.PHONY: handoff handoff_views

# Copies of the database, DEF, GDS and netlist
$(HANDOFF_DIR)/$(TOP).%: $(HANDOFF_LAYOUT_DIR)/final.%
	@mkdir -p $(@D)
	@echo "copy $(call shown,$<) to $(call shown,$@)"
	@cp $< $@

# Hand-off constraints
# Each mode's SDC is the sign-off SDC with its port delays counted from a
# named register clock pin, chosen from the clock arrivals at every corner on
# sign-off's own parasitics, so sign-off's run on this layout must exist.
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,$(if $(filter fast,$(1)),FF,$(error no sign-off corner for $(1)))))
HANDOFF_SIGNOFF_CHECK := $(HANDOFF_WORK_DIR)/signoff_layout.txt

$(HANDOFF_SIGNOFF_CHECK): $(HANDOFF_LAYOUT_DIR)/final.def $(wildcard $(SIGNOFF_RUN_DIR)/report.json) flow/scripts/handoff_sdc_compare.py
	@mkdir -p $(@D)
	@python3 flow/scripts/handoff_sdc_compare.py --check-layout --signoff-run $(SIGNOFF_RUN_DIR) \
	  --def $(HANDOFF_LAYOUT_DIR)/final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

define handoff_latency
$(eval $(call stamp_rule,$(HANDOFF_STAMP)_latency_$(1)_$(2),$(HANDOFF_LAYOUT_DIR)/final.odb \
  $(SIGNOFF_RUN_DIR)/parasitics/$(call signoff_corner,$(2)).spef $(SDC_DIR)/$(1).sdc $(HANDOFF_SIGNOFF_CHECK) \
  flow/scripts/handoff_latency.tcl $(HANDOFF_COMMON),LAYOUT_VERSION))
$(HANDOFF_WORK_DIR)/latency_$(1)_$(2).tsv: $(STAMP_DIR)/$(HANDOFF_STAMP)_latency_$(1)_$(2).hash
	$$(call run_stage,$(HANDOFF_STAMP)_latency_$(1)_$(2),LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(abspath $(SDC_DIR)/$(1).sdc) \
	  HANDOFF_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(call signoff_corner,$(2)).spef HANDOFF_LATENCY=$$@ \
	  $(LAYOUT) $(FLOW_DIR)/scripts/handoff_latency.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_latency,$(mode),$(corner)))))

define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(SDC_DIR)/$(1).sdc flow/scripts/handoff_sdc.tcl flow/handoff_sdc_settings.tcl flow/handoff_settings.tcl flow/settings.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK_DIR)/latency_$(1)_$(corner).tsv)
	@mkdir -p $$(@D)
	@tclsh flow/scripts/handoff_sdc.tcl $(SDC_DIR)/$(1).sdc $$@ $(SIGNOFF_RUN_DIR)/timing/$(1) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK_DIR)/latency_$(1)_$(corner).tsv)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

$(HANDOFF_PLATFORM): $(PLATFORM_SCRIPT)
	@mkdir -p $(@D)
	@echo "copy $(call shown,$<) to $(call shown,$@)"
	@cp $< $@

# Bump points: the tile's supply bumps must land exactly on these, since the
# M7 straps under them alternate between the rails every 2.8 um.
$(HANDOFF_BUMPS): signoff/$(TOP).power.toml
	@mkdir -p $(@D)
	@echo "copy $(call shown,$<) to $(call shown,$@)"
	@cp $< $@

# Abstract
$(eval $(call stamp_rule,$(HANDOFF_STAMP)_views,$(HANDOFF_LAYOUT_DIR)/final.odb flow/scripts/handoff_views.tcl \
  $(HANDOFF_COMMON),LAYOUT_VERSION))

$(HANDOFF_LEF): $(STAMP_DIR)/$(HANDOFF_STAMP)_views.hash
	$(call run_stage,handoff_views,LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) $(FLOW_DIR)/scripts/handoff_views.tcl)

# Parasitics
# Each corner's SPEF is the extraction that sign-off's run made of this very
# layout, so the level above times the parasitics that were signed off. The
# flow's own extraction, which closure used, has no via resistance and more
# capacitance on some nets. The run must name the final DEF.
define handoff_spef
$(HANDOFF_DIR)/$(TOP)_$(1).spef: $(HANDOFF_SIGNOFF_CHECK) $(SIGNOFF_RUN_DIR)/parasitics/$(call signoff_corner,$(1)).spef
	@mkdir -p $$(@D)
	@echo "copy sign-off's $(call signoff_corner,$(1)) extraction to $$(call shown,$$@)"
	@cp $$(word 2,$$^) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# Constraints of the timing models
# write_timing_model can count the clock port's driving cell into every arc,
# which hides hold at the top. The models are timed from a copy of the
# functional constraints without set_driving_cell, and the top sets its own.
# Here the model came out the same with and without them, and the copy stays
# in case the timer changes.
# The check times the layout against the clock port itself, as the model
# does, so its copy also counts the port budgets from the clock edge.
$(HANDOFF_MODEL_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	@echo "write $(call shown,$@)"
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_CHECK_SDC): $(HANDOFF_MODEL_SDC)
	@echo "write $(call shown,$@)"
	@sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $< > $@

# One session a corner, each with only its own libraries loaded. Each
# session waits for the one before, so that no two share the threads.
HANDOFF_PREVIOUS :=
define handoff_session
$(eval $(call stamp_rule,$(1),$(2) $(HANDOFF_COMMON),LAYOUT_VERSION))
$(3) &: $(STAMP_DIR)/$(1).hash | $(HANDOFF_PREVIOUS)
	$$(call run_stage,$(1),LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(4) $(LAYOUT) $(5))
$(eval HANDOFF_PREVIOUS := $(firstword $(3)))
endef

$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_session,$(HANDOFF_STAMP)_model_$(corner), \
  $(HANDOFF_LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_MODEL_SDC) flow/scripts/handoff_model.tcl, \
  $(HANDOFF_DIR)/$(TOP)_$(corner).lib, \
  HANDOFF_CORNER=$(corner) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(corner).spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC), \
  $(FLOW_DIR)/scripts/handoff_model.tcl)))

# Timing reports, both modes at each corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(HANDOFF_STAMP)_timing_$(corner), \
  $(HANDOFF_LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_$(corner).spef flow/scripts/handoff_timing.tcl, \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORT_DIR)/timing_$(mode)_$(corner).rpt), \
  HANDOFF_CORNER=$(corner) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(corner).spef HANDOFF_MODES="$(HANDOFF_MODES)", \
  $(FLOW_DIR)/scripts/handoff_timing.tcl)))

# Static drop on each rail
# The drop is judged at the workload's power, which the flow has no run of,
# so the reports are sign-off's on this very layout.

$(HANDOFF_IR) &: $(HANDOFF_LAYOUT_DIR)/final.def flow/scripts/handoff_drop.py $(wildcard $(SIGNOFF_RUN_DIR)/report.json)
	$(call run_stage,handoff_drop,$(GDS_PYTHON) flow/scripts/handoff_drop.py --report $(SIGNOFF_RUN_DIR)/report.json \
	  --def $(HANDOFF_LAYOUT_DIR)/final.def --ir-dir $(SIGNOFF_RUN_DIR)/ir --rails $(HANDOFF_RAILS) --out $(HANDOFF_REPORT_DIR))

handoff_views: $(HANDOFF_FILES)

# Read-back of the hand-off constraints
# Each mode at each corner is timed as the level above would time the tile:
# the kit's and the macros' libraries, the delivered netlist and parasitics
# and the hand-off SDC, read by an interpreter that knows only SDC commands.
# Every figure must stay within 2 ps of sign-off's run on the same layout,
# and every endpoint that sign-off times must be timed.
# The router's timer counts a -reference_pin from the capture side of the
# path with reconvergence credit, where sign-off's timer takes the reference
# pin's arrival on the side of the delay, so the read-back runs in the timer
# that sign-off runs.
READBACK_TIMER ?= sta -exit -no_splash
HANDOFF_READBACK_DIR = $(HANDOFF_WORK_DIR)/readback
HANDOFF_READBACK_FIGURES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_READBACK_DIR)/$(mode)_$(corner).tsv))

# Clock gate views
# That timer stops the clock at a kit clock gate whose test enable is held
# at 1, which leaves every register below a gate untimed in shift. The
# read-back loads copies of the kit's sequential libraries in which the
# gate's open arc has no condition, as sign-off reads it.
# HANDOFF_GATE_VIEW=kit reads the kit's own libraries instead.
HANDOFF_GATE_VIEW ?= ungated
HANDOFF_GATE_VIEW_DIR := $(HANDOFF_WORK_DIR)/gate_views
handoff_gate_views = $(if $(filter ungated,$(HANDOFF_GATE_VIEW)),$(foreach vt,$(SYNTH_VTS), \
  $(HANDOFF_GATE_VIEW_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call signoff_corner,$(1))_nldm_220123.lib), \
  $(if $(filter kit,$(HANDOFF_GATE_VIEW)),,$(error HANDOFF_GATE_VIEW is ungated or kit)))
HANDOFF_GATE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,$(SYNTH_VTS), \
  $(HANDOFF_GATE_VIEW_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call signoff_corner,$(corner))_nldm_220123.lib))

$(HANDOFF_GATE_VIEW_DIR)/%.lib: $(LIB_DIR)/%.lib flow/scripts/handoff_gate_view.py
	@python3 flow/scripts/handoff_gate_view.py $< $@

# One session: $(call readback_session,SDC,MODE,CORNER,FIGURES,SPEF). A
# session that stops writes why into its figures, and the comparison fails
# on it.
readback_session = mkdir -p $(dir $(strip $(4))) && FLOW_DIR=$(FLOW_DIR) HANDOFF_CORNER=$(strip $(3)) \
  HANDOFF_MODE=$(strip $(2)) HANDOFF_SDC=$(strip $(1)) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SPEF=$(if $(strip $(5)),$(strip $(5)),$(HANDOFF_DIR)/$(TOP)_$(strip $(3)).spef) \
  HANDOFF_GATE_VIEWS="$(strip $(call handoff_gate_views,$(strip $(3))))" HANDOFF_FIGURES=$(strip $(4)) \
  $(READBACK_TIMER) flow/scripts/handoff_sdc_readback.tcl > $(basename $(strip $(4))).log 2>&1 || true

.PHONY: handoff_sdc_readback handoff_sdc_controls handoff_parasitics handoff_parasitics_controls
handoff_sdc_readback: $(HANDOFF_SDCS) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_GATE_VIEWS)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),( $(call readback_session, \
	  $(HANDOFF_DIR)/$(TOP)_$(mode).sdc,$(mode),$(corner),$(HANDOFF_READBACK_DIR)/$(mode)_$(corner).tsv) ) & )) wait
	@python3 flow/scripts/handoff_sdc_compare.py --signoff-run $(SIGNOFF_RUN_DIR) --def $(HANDOFF_LAYOUT_DIR)/final.def \
	  --figures $(HANDOFF_READBACK_FIGURES) --label "delivered parasitics" \
	  --report $(HANDOFF_REPORT_DIR)/sdc_readback.rpt

# The read-back must fail on three bad inputs: a copy of the sign-off SDC,
# as release 2.2 delivered it, the hand-off SDC with the page input's budget
# moved by 10 ps (tests/cases/handoff_sdc_page_budget.sed), both in func at
# the slow corner, and shift at the slow corner with the kit's own clock
# gate view. The unchanged hand-off SDC must pass in both cases' mode.
HANDOFF_CONTROL_DIR := $(HANDOFF_WORK_DIR)/controls
HANDOFF_BUDGET_CASE := tests/cases/handoff_sdc_page_budget.sed
HANDOFF_SDC_CONTROLS := base copied budget shift_base shift_kit_gate
control_mode = $(if $(filter shift%,$(1)),shift,func)
control_sdc = $(if $(filter base shift_base shift_kit_gate,$(1)),$(HANDOFF_DIR),$(HANDOFF_CONTROL_DIR)/$(1))/$(TOP)_$(call control_mode,$(1)).sdc
handoff_sdc_controls: $(HANDOFF_SDCS) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_GATE_VIEWS) $(HANDOFF_BUDGET_CASE)
	@rm -rf $(HANDOFF_CONTROL_DIR) && mkdir -p $(HANDOFF_CONTROL_DIR)/copied $(HANDOFF_CONTROL_DIR)/budget
	@cp $(SDC_DIR)/func.sdc $(HANDOFF_CONTROL_DIR)/copied/$(TOP)_func.sdc
	@sed -f $(HANDOFF_BUDGET_CASE) $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_CONTROL_DIR)/budget/$(TOP)_func.sdc
	@if cmp -s $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_CONTROL_DIR)/budget/$(TOP)_func.sdc; then \
	  echo "FAIL handoff_sdc_controls: $(HANDOFF_BUDGET_CASE) changed nothing"; exit 1; fi
	@$(foreach case,$(HANDOFF_SDC_CONTROLS),( $(if $(filter shift_kit_gate,$(case)),$(MAKE) --no-print-directory \
	  HANDOFF_GATE_VIEW=kit handoff_control_session CONTROL_CASE=$(case),$(call readback_session,$(call control_sdc,$(case)), \
	  $(call control_mode,$(case)),slow,$(HANDOFF_CONTROL_DIR)/$(case)/$(call control_mode,$(case))_slow.tsv)) ) & ) wait
	@failed=; for case in $(HANDOFF_SDC_CONTROLS); do \
	  mode=$$(case $$case in shift*) echo shift;; *) echo func;; esac); \
	  python3 flow/scripts/handoff_sdc_compare.py --signoff-run $(SIGNOFF_RUN_DIR) --def $(HANDOFF_LAYOUT_DIR)/final.def \
	    --figures $(HANDOFF_CONTROL_DIR)/$$case/$${mode}_slow.tsv --label "delivered parasitics, $$case" \
	    --report $(HANDOFF_CONTROL_DIR)/$$case/report.txt > /dev/null; status=$$?; \
	  verdict=$$(tail -1 $(HANDOFF_CONTROL_DIR)/$$case/report.txt); \
	  case $$case in \
	    base|shift_base) expected=0; reason="PASS handoff_sdc_readback";; \
	    copied) expected=1; reason="not plain SDC";; \
	    budget) expected=1; reason="page_input setup";; \
	    shift_kit_gate) expected=1; reason="endpoints untimed";; \
	  esac; \
	  seen=$$(grep -E "$$reason" $(HANDOFF_CONTROL_DIR)/$$case/report.txt | grep -E "FAIL|PASS" | head -1); \
	  if [ $$status -ne $$expected ] || [ -z "$$seen" ]; then failed="$$failed $$case"; fi; \
	  echo "$$case: exit $$status, $$verdict"; [ -n "$$seen" ] && echo "  $$seen"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff_sdc_controls:$$failed"; exit 1; fi; \
	echo "PASS handoff_sdc_controls: the unchanged SDC passes in both modes; the copied SDC, the moved budget" \
	  "and the kit's gate view fail"

# One control session under its own HANDOFF_GATE_VIEW
.PHONY: handoff_control_session
handoff_control_session:
	@$(call readback_session,$(call control_sdc,$(CONTROL_CASE)),$(call control_mode,$(CONTROL_CASE)),slow, \
	  $(HANDOFF_CONTROL_DIR)/$(CONTROL_CASE)/$(call control_mode,$(CONTROL_CASE))_slow.tsv)

# Parasitics against sign-off's run: each SPEF byte for byte its extraction,
# every annotated net in the delivered netlist, and the netlist against the
# one that sign-off wrote. The timer's side of the annotation (every driver
# with a load annotated, no message on reading) is in each read-back session.
handoff_parasitics: $(HANDOFF_SPEFS) $(HANDOFF_NETLIST)
	$(call run_stage,handoff_parasitics,python3 flow/scripts/handoff_parasitics.py --signoff-run $(SIGNOFF_RUN_DIR) \
	  --layout-check $(HANDOFF_SIGNOFF_CHECK) --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SPEFS) \
	  --report $(HANDOFF_REPORT_DIR)/parasitics.rpt)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_parasitics.log

# The parasitics must not be taken from a run of another layout (a DEF with
# one placement flipped by tests/cases/handoff_layout_moved.sed). A SPEF with
# one net renamed (tests/cases/handoff_spef_renamed_net.sed) must fail the
# comparison and the timer's reading, and one without its first net's entry
# (tests/cases/handoff_spef_missing_net.awk) the timer's annotation.
HANDOFF_LAYOUT_CASE := tests/cases/handoff_layout_moved.sed
HANDOFF_SPEF_CASE := tests/cases/handoff_spef_renamed_net.sed
HANDOFF_SPEF_MISSING_CASE := tests/cases/handoff_spef_missing_net.awk
handoff_parasitics_controls: $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(HANDOFF_GATE_VIEWS) \
  $(HANDOFF_LAYOUT_CASE) $(HANDOFF_SPEF_CASE) $(HANDOFF_SPEF_MISSING_CASE)
	@rm -rf $(HANDOFF_CONTROL_DIR)/layout $(HANDOFF_CONTROL_DIR)/spef $(HANDOFF_CONTROL_DIR)/missing
	@mkdir -p $(HANDOFF_CONTROL_DIR)/layout $(HANDOFF_CONTROL_DIR)/spef $(HANDOFF_CONTROL_DIR)/missing
	@sed -f $(HANDOFF_LAYOUT_CASE) $(HANDOFF_LAYOUT_DIR)/final.def > $(HANDOFF_CONTROL_DIR)/layout/final.def
	@sed -f $(HANDOFF_SPEF_CASE) $(HANDOFF_DIR)/$(TOP)_slow.spef > $(HANDOFF_CONTROL_DIR)/spef/$(TOP)_slow.spef
	@awk -f $(HANDOFF_SPEF_MISSING_CASE) $(HANDOFF_DIR)/$(TOP)_slow.spef > $(HANDOFF_CONTROL_DIR)/missing/$(TOP)_slow.spef
	@failed=; \
	if cmp -s $(HANDOFF_LAYOUT_DIR)/final.def $(HANDOFF_CONTROL_DIR)/layout/final.def; then failed="$$failed layout-unchanged"; fi; \
	for case in spef missing; do \
	  if cmp -s $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_CONTROL_DIR)/$$case/$(TOP)_slow.spef; then \
	    failed="$$failed $$case-unchanged"; fi; \
	done; \
	python3 flow/scripts/handoff_sdc_compare.py --check-layout --signoff-run $(SIGNOFF_RUN_DIR) \
	  --def $(HANDOFF_CONTROL_DIR)/layout/final.def > $(HANDOFF_CONTROL_DIR)/layout/check.txt; status=$$?; \
	seen=$$(grep -E "^FAIL sign-off's report is of another layout" $(HANDOFF_CONTROL_DIR)/layout/check.txt); \
	echo "layout: exit $$status"; [ -n "$$seen" ] && echo "  $$seen"; \
	if [ $$status -eq 0 ] || [ -z "$$seen" ]; then failed="$$failed layout"; fi; \
	python3 flow/scripts/handoff_parasitics.py --signoff-run $(SIGNOFF_RUN_DIR) --layout-check $(HANDOFF_SIGNOFF_CHECK) \
	  --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_CONTROL_DIR)/spef/$(TOP)_slow.spef \
	  --report $(HANDOFF_CONTROL_DIR)/spef/parasitics.rpt > /dev/null; status=$$?; \
	seen=$$(grep -E "^FAIL .*annotated nets not in the netlist" $(HANDOFF_CONTROL_DIR)/spef/parasitics.rpt); \
	echo "renamed net, comparison: exit $$status"; [ -n "$$seen" ] && echo "  $$seen"; \
	if [ $$status -eq 0 ] || [ -z "$$seen" ]; then failed="$$failed spef-comparison"; fi; \
	$(call readback_session,$(HANDOFF_DIR)/$(TOP)_func.sdc,func,slow,$(HANDOFF_CONTROL_DIR)/spef/func_slow.tsv, \
	  $(HANDOFF_CONTROL_DIR)/spef/$(TOP)_slow.spef); \
	seen=$$(grep -E "^fail.*parasitics" $(HANDOFF_CONTROL_DIR)/spef/func_slow.tsv); \
	echo "renamed net, timer: $${seen:-no failure}"; \
	if [ -z "$$seen" ]; then failed="$$failed spef-timer"; fi; \
	$(call readback_session,$(HANDOFF_DIR)/$(TOP)_func.sdc,func,slow,$(HANDOFF_CONTROL_DIR)/missing/func_slow.tsv, \
	  $(HANDOFF_CONTROL_DIR)/missing/$(TOP)_slow.spef); \
	seen=$$(grep -E "^fail.*drivers with loads have no parasitics" $(HANDOFF_CONTROL_DIR)/missing/func_slow.tsv); \
	echo "missing net, timer: $${seen:-no failure}"; \
	if [ -z "$$seen" ]; then failed="$$failed missing-timer"; fi; \
	if [ -n "$$failed" ]; then echo "FAIL handoff_parasitics_controls:$$failed"; exit 1; fi; \
	echo "PASS handoff_parasitics_controls: another layout's run, a renamed net and a missing net each fail"

# Check
# Each view is read back: the models against the layout's own timing at
# their corner, every SPEF for annotation, the abstract against the routed
# pins and layers, the GDS for its top cell and the netlist for its ports.
# Every part runs, and the check fails at the end if any part failed.
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),handoff_readback_$(corner)) handoff_gds handoff_views_check \
  handoff_bumps handoff_parasitics handoff_sdc_readback

.PHONY: handoff_views_check handoff_gds handoff_bumps $(filter handoff_readback_%,$(HANDOFF_CHECKS))

define handoff_readback
handoff_readback_$(1): $(HANDOFF_CHECK_SDC)
	$$(call run_stage,handoff_readback_$(1),LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
	  HANDOFF_MODEL=$(filter %_$(1).lib,$(HANDOFF_MODELS)) HANDOFF_SDC=$(HANDOFF_CHECK_SDC) \
	  $(LAYOUT) $(FLOW_DIR)/scripts/handoff_readback.tcl)
	@grep -E "^(PASS|FAIL)|^[a-z_]+ +[a-z_]+ +[a-z_]+ +[0-9]+ " $(LOG_DIR)/handoff_readback_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,$(corner))))

handoff_gds:
	$(call run_stage,handoff_gds,$(GDS_PYTHON) flow/scripts/handoff_gds.py --gds $(HANDOFF_GDS) \
	  --top $(TOP) --def $(HANDOFF_DEF) --layer-map $(PLATFORM_DIR)/asap7_7m.map)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_gds.log

handoff_bumps:
	$(call run_stage,handoff_bumps,$(GDS_PYTHON) flow/checks/power_sources.py check $(HANDOFF_DEF) $(HANDOFF_BUMPS))
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_bumps.log

handoff_views_check:
	$(call run_stage,handoff_views_check,HANDOFF_FILES="$(HANDOFF_FILES)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_TECH_LEF=$(TECH_LEF) \
	  HANDOFF_PINS=$(HANDOFF_PINS) HANDOFF_MODELS="$(HANDOFF_MODELS)" HANDOFF_MODEL_SDCS=$(HANDOFF_MODEL_SDC) \
	  tclsh flow/scripts/handoff_check.tcl)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_views_check.log

handoff: handoff_views
	@failed=; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL handoff:$$failed"; exit 1; fi; \
	  echo "PASS handoff: every view read back"

# The views against those of an earlier release, built by make handoff from
# its commit: outline, pins, pin order, abstract, bump list and every arc of
# both timing models. The tile must be the same, and an arc must stay within
# HANDOFF_ARC_LIMIT (5 ps) of the earlier release at both corners unless
# HANDOFF_CHANGED_ARCS names a file that lists it with its cause, one arc a
# line as "pin related-pin timing-type cause" (patterns with * and ?). The
# default file lists the arcs that release 2.3's new layout moves against
# release 2.2.2. Every view file is also compared byte for byte, and those
# named in HANDOFF_SAME_FILES must be equal. For a release of new views on
# the same layout, give HANDOFF_CHANGED_ARCS= HANDOFF_ARC_LIMIT=0
# HANDOFF_SAME_FILES="$(HANDOFF_LAYOUT_VIEWS)".
HANDOFF_REFERENCE ?=
HANDOFF_CHANGED_ARCS ?= flow/handoff_changed_arcs_relayout.txt
HANDOFF_ARC_LIMIT ?= 5
HANDOFF_SAME_FILES ?=
HANDOFF_LAYOUT_VIEWS := $(notdir $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SPEFS) \
  $(HANDOFF_MODELS) $(HANDOFF_BUMPS))
.PHONY: handoff_compare
handoff_compare: $(HANDOFF_FILES)
	@test -n "$(HANDOFF_REFERENCE)" || { echo "handoff_compare: set HANDOFF_REFERENCE to the earlier views"; exit 1; }
	@python3 flow/scripts/handoff_compare.py $(HANDOFF_REFERENCE) $(HANDOFF_DIR) --top $(TOP) --same-tile \
	  --models "$(HANDOFF_MODEL_CORNERS)" --report $(HANDOFF_REPORT_DIR)/compare.rpt --limit-ps $(HANDOFF_ARC_LIMIT) \
	  $(if $(HANDOFF_CHANGED_ARCS),--changed $(HANDOFF_CHANGED_ARCS)) \
	  $(if $(strip $(HANDOFF_SAME_FILES)),--same-files $(HANDOFF_SAME_FILES))

# Port groups of the models against the earlier release's, at the ports' own
# loads and slews, for the integration notes
.PHONY: handoff_ports
handoff_ports: $(HANDOFF_FILES)
	@test -n "$(HANDOFF_REFERENCE)" || { echo "handoff_ports: set HANDOFF_REFERENCE to the earlier views"; exit 1; }
	@cd flow/scripts && python3 handoff_ports.py $(abspath $(HANDOFF_REFERENCE)) $(abspath $(HANDOFF_DIR)) --top $(TOP) \
	  --models "$(HANDOFF_MODEL_CORNERS)"
