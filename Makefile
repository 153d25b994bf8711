# hyrrokkin_lz synthesis and layout through detailed placement

THREADS ?= 4
TOP := hyrrokkin_lz

include tools/tools.mk

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PDK_DIR ?= $(PDK_ROOT)/asap7

RTL_FILES ?= rtl/lz_pkg.sv $(filter-out rtl/lz_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
SDC_DIR ?= $(patsubst %/,%,$(dir $(SDC_FILE)))
SDC_FILES ?= $(sort $(wildcard $(SDC_DIR)/*.sdc) $(SDC_FILE))
# Constraints may source the sign-off helper (at_mean_arrival) from here.
SDC_HELPER_DIR ?= /opt/signoff

BUILD ?= $(CURDIR)/build
PLATFORM_DIR := $(BUILD)/platform
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
STAMP_DIR := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equiv

# build/ may be a link into /var/cache whose target is gone, or a plain folder.
$(shell mkdir -p "$$(readlink -m $(BUILD))")

NETLIST := $(SYNTH_DIR)/$(TOP).v
TECH_LEF := $(PLATFORM_DIR)/asap7_tech_7m.lef

# Slow-corner libraries for synthesis, LVT first and SLVT where timing needs it
SYNTH_VTS ?= LVT SLVT
LIB_DIR := $(KIT_DIR)/lib/NLDM
MACROS := fakeram7_64x256 fakeram7_2048x39 fakeram_256x64 fakeram_256x128 fakeram7_256x32
vt_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib, \
  $(LIB_DIR)/asap7sc7p5t_$(group))
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS),$(call vt_libs,$(vt)))
SYNTH_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS = $(TECH_LEF) $(foreach tag,$(patsubst %VT,%,$(SYNTH_VTS)),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

export THREADS KIT_DIR PLATFORM_DIR LAYOUT_DIR REPORT_DIR NETLIST
export FLOW_DIR := $(CURDIR)/flow
export SDC_FILE := $(abspath $(SDC_FILE))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch place_detail place \
  check_targets equiv versions clean ci ci_function ci_layout signoff FORCE

all: place

# Each stage reruns when the hash of its inputs changes, not their dates. The
# hash file is only rewritten when the hash differs, so its date moves with
# the content and make compares dates as usual.
hash_inputs = { $(foreach variable,$(2),printf '%s\n' '$(variable)=$($(variable))';) \
  sha256sum $(1); } | sha256sum

# Parallel makes may hash the same stage at once, so each writes a file of
# its own first.
define stamp_rule
$(STAMP_DIR)/$(1).hash: FORCE $(2)
	@mkdir -p $(STAMP_DIR)
	@new=$$$$(mktemp $$@.XXXXXX); $$(call hash_inputs,$(2),$(3)) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# run_stage NAME COMMAND logs to build/logs and records the wall time.
define run_stage
	@mkdir -p $(LOG_DIR) $(LAYOUT_DIR) $(REPORT_DIR)
	@echo "[$(1)] start"
	@start=$$(date +%s); $(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s exit $$status" >> $(LOG_DIR)/times.log; \
	  echo "[$(1)] $$seconds s, exit $$status, log $(patsubst $(CURDIR)/%,%,$(LOG_DIR))/$(1).log"; \
	  if [ $$status -ne 0 ]; then grep -E "FLOW-FAIL|^FAIL|ERROR|Error" $(LOG_DIR)/$(1).log | tail -20; exit $$status; fi
endef

# Seven-layer platform
PLATFORM_SCRIPT := flow/platform/make_platform.tcl
PLATFORM_INPUTS := $(PLATFORM_SCRIPT) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
  $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp \
  $(PDK_DIR)/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
$(eval $(call stamp_rule,platform,$(PLATFORM_INPUTS),KIT_DIR PDK_DIR PLATFORM_DIR))

$(TECH_LEF): $(STAMP_DIR)/platform.hash
	$(call run_stage,platform,tclsh $(PLATFORM_SCRIPT) $(KIT_DIR) $(PDK_DIR) $(PLATFORM_DIR))

# Kit libraries and cell views, hashed once for all stages
KIT_FILES := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(foreach tag,$(patsubst %VT,%,$(SYNTH_VTS)), \
  $(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
$(eval $(call stamp_rule,kit,$(KIT_FILES),KIT_DIR))

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TECH_LEF) $(STAMP_DIR)/kit.hash
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),TOP RTL_FILES SDC_FILE SYNTH_VTS SYNTH_VERSION))

$(NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,synth,SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" $(SYNTH))

# Layout stages, each reading the database of the one before
FLOW_COMMON := flow/settings.tcl flow/scripts/common.tcl $(TECH_LEF) $(STAMP_DIR)/kit.hash

define layout_stage
$(eval $(call stamp_rule,$(1),$(3) flow/scripts/$(1).tcl $(FLOW_COMMON),LAYOUT_VERSION SDC_FILE))
$(LAYOUT_DIR)/$(2).odb: $(STAMP_DIR)/$(1).hash
	$$(call run_stage,$(1),$(LAYOUT) $(FLOW_DIR)/scripts/$(1).tcl)
$(1): $(LAYOUT_DIR)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(NETLIST) $(SDC_FILES) flow/pins.txt))
$(eval $(call layout_stage,pdn,2_pdn,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,3_scan_swap,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,place_global,4_place_global,$(LAYOUT_DIR)/3_scan_swap.odb $(SDC_FILES)))
$(eval $(call layout_stage,scan_stitch,5_scan_stitch,$(LAYOUT_DIR)/4_place_global.odb $(SDC_FILES)))
$(eval $(call layout_stage,place_detail,6_place_detail,$(LAYOUT_DIR)/5_scan_stitch.odb $(SDC_FILES)))

synth: $(NETLIST)
place: place_detail

# Floorplan and scan targets on the placed design
check_targets: $(LAYOUT_DIR)/6_place_detail.odb
	$(call run_stage,check_targets,CHECK_DEF=$(LAYOUT_DIR)/6_place_detail.def \
	  CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def $(LAYOUT) flow/checks/floorplan_targets.tcl)
	@grep -E "^(PASS|FAIL)" $(LOG_DIR)/check_targets.log

# Equivalence of a placed netlist with the RTL
EQUIV_STAGE ?= 6_place_detail
equiv: $(LAYOUT_DIR)/$(EQUIV_STAGE).odb
	$(call run_stage,equiv_job,$(EQUIV_JOB) $(EQUIV_DIR) $(TOP) $(LAYOUT_DIR)/$(EQUIV_STAGE).v \
	  "$(RTL_FILES)" "$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" $(SYNTH_DIR)/stages)
	$(call run_stage,equiv,cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml)

include flow/route.mk
include flow/drc.mk
include flow/handoff.mk
include flow/checks.mk
include flow/mutant_proofs.mk
include flow/gate_checks.mk

versions:
	@$(TOOL_VERSIONS)

# Sign-off command
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_DIR := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Continuous integration
# The bench, coverage and mutants, the mutant proofs and the bridge proof
# with its control, the clock_ratio run at 1 GHz with its control, the
# controls of the SRAM gate and capture assertions, and the flow through
# placement with the placement's own checks, equivalence of the
# placed netlist and the early sign-off run on the placed DEF. The parts run
# side by side.
CI_JOBS ?= 4
CI_PARTS := ci_function mutant_proofs bridge_proof clock_ratio_1ghz gate_controls ci_layout

.PHONY: $(CI_PARTS)

ci_function:
	@echo "$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(patsubst $(CURDIR)/%,%,$(CI_DIR))/function"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function

ci_layout: check_targets
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_place_detail
	@echo "$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(patsubst $(CURDIR)/%,%,$(LAYOUT_DIR))/6_place_detail.def -j $(THREADS) --out $(patsubst $(CURDIR)/%,%,$(CI_DIR))/early"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place_detail.def -j $(THREADS) --out $(CI_DIR)/early

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)
	@echo "ci: all checks passed"

# Sign-off: the layout to GDS, equivalence of the routed netlist with the
# RTL, the own checks, then every check of the sign-off command. The
# command's verdict is the last line; SIGNOFF OPEN means that only pending
# items failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

signoff: route
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final
	$(MAKE) --no-print-directory signoff_checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

clean:
	@echo "remove the results under $(patsubst $(CURDIR)/%,%,$(BUILD))"
	@rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR) $(STAMP_DIR) $(EQUIV_DIR) \
	  $(BUILD)/$(TOP).png $(BUILD)/$(TOP)_floorplan.png $(BUILD)/handoff $(BUILD)/handoff_work \
	  $(MUTANT_PROOF_DIR) $(BRIDGE_PROOF_DIR)

FORCE:
