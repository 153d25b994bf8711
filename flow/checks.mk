# Targets that the sign-off command does not measure, one check each

CHECK_DIR ?= $(REPORT_DIR)/checks
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_GDS ?= $(LAYOUT_DIR)/final.gds
FLOORPLAN_DB ?= $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB ?= $(FINAL_DEF)
CLOCK_DB ?= $(FINAL_DEF)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
POWER_SOURCES ?= signoff/$(TOP).power.toml
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
LAYER_MAPS ?= $(PDK_DIR)/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap \
  $(PDK_DIR)/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
MACRO_MODELS ?= $(sort $(wildcard macros/*.v))
CLOCK_GATE_MODEL ?= tb/cells/ICGx1_ASAP7_75t_L.sv

SIGNOFF_CHECKS := gds_layers track_share vt_share outline power_sources spare_reach xprop_sim clock_ratio_1ghz \
  scan_shift clock_report reset_ports

.PHONY: signoff_checks power_sources_file $(SIGNOFF_CHECKS)

# run_check NAME COMMAND [LOG]: passes on exit 0 with a line 'PASS NAME' in its log
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "[$(or $(3),$(1))] start"
	@log=$(CHECK_DIR)/$(or $(3),$(1)).log; status=0; timeout $(CHECK_TIMEOUT) $(2) > $$log 2>&1 || status=$$?; \
	  grep -vE "^(read |generated-by|wrote |\[INFO|\[WARNING)|warning:" $$log | tail -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS $(1)" $$log; then \
	    echo "FAIL $(or $(3),$(1)): exit $$status, log $$log"; exit 1; fi
endef

# The simulation checks need SIM_RUN from the tool include.
define need_sim_run
	@test -n '$(value SIM_RUN)' || { echo "FAIL $(1): SIM_RUN is not defined in tools/tools.mk"; exit 1; }
endef

signoff_checks:
	@failed=; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "signoff_checks failed:$$failed"; exit 1; fi; \
	  echo "signoff_checks: all passed"

# Layers above M7
gds_layers:
	$(call run_check,gds_layers,$(CHECK_PYTHON) flow/checks/gds_layers.py $(FINAL_GDS) $(LAYER_MAPS))

# Power grid share of the tracks
track_share:
	$(call run_check,track_share,env CHECK_DB=$(FINAL_DEF) $(LAYOUT) flow/checks/track_share.tcl)

# SLVT share
vt_share:
	$(call run_check,vt_share,env CHECK_DB=$(FINAL_DEF) $(LAYOUT) flow/checks/vt_share.tcl)

# Outline and utilization
outline:
	$(call run_check,outline,env CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_DEF=$(FINAL_DEF) $(LAYOUT) flow/checks/outline.tcl)

# Spare cell groups within reach of every standard cell
spare_reach:
	$(call run_check,spare_reach,env CHECK_DB=$(FINAL_DEF) $(LAYOUT) flow/checks/spare_reach.tcl)

# Power source points
power_sources:
	$(call run_check,power_sources,$(CHECK_PYTHON) flow/checks/power_sources.py check $(FINAL_DEF) $(SIGNOFF_CONFIG))

# The list of points is committed, and written again after a new grid
power_sources_file:
	@echo "write $(POWER_SOURCES) from $(patsubst $(CURDIR)/%,%,$(FINAL_DEF))"
	@$(CHECK_PYTHON) flow/checks/power_sources.py write $(FINAL_DEF) flow/settings.tcl -o $(POWER_SOURCES)

# Control outputs after reset, in four states
xprop_sim:
	$(call need_sim_run,xprop_sim)
	$(call run_check,xprop_sim,$(call SIM_RUN,xprop_tb,$(RTL_FILES) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/xprop_tb.sv))

# Register port at the 1 GHz grade
# The locked bench's clock_ratio run stops at 900 MHz on clk. A patch on a
# copy of the bench runs those phases at 1000 ps for several seeds. The
# control runs the same copy on the bridge of release 1.0, rebuilt as for
# the bridge proof, and must end in a bench error.
CLOCK_RATIO_PATCH := tests/cases/clock_ratio_1ghz.patch
CLOCK_RATIO_DIR := $(CHECK_DIR)/clock_ratio_1ghz
CLOCK_RATIO_TB_DIR ?= tb
CLOCK_RATIO_SEEDS ?= 1 2 3 4
CLOCK_RATIO_CONTROL_SEED ?= 1
CLOCK_RATIO_CONTROL_RTL := $(CLOCK_RATIO_DIR)/release_1_0/rtl
CLOCK_RATIO_BENCH = $(MACRO_MODELS) $(CLOCK_GATE_MODEL) model/lz_model.sv $(CLOCK_RATIO_TB_DIR)/lz_tb_pkg.sv \
  $(CLOCK_RATIO_DIR)/tb/hyrrokkin_lz_tb.sv

clock_ratio_1ghz:
	$(call need_sim_run,clock_ratio_1ghz)
	@rm -rf $(CLOCK_RATIO_DIR)
	@mkdir -p $(CLOCK_RATIO_DIR)/tb $(CLOCK_RATIO_CONTROL_RTL)
	@cp $(CLOCK_RATIO_TB_DIR)/hyrrokkin_lz_tb.sv $(CLOCK_RATIO_DIR)/tb/
	@patch -d $(CLOCK_RATIO_DIR) -p1 --batch --no-backup-if-mismatch --quiet < $(CLOCK_RATIO_PATCH) \
	  || { echo "FAIL clock_ratio_1ghz: $(CLOCK_RATIO_PATCH) does not apply to $(CLOCK_RATIO_TB_DIR)/"; exit 1; }
	@cp rtl/*.sv $(CLOCK_RATIO_CONTROL_RTL)/
	@patch -d $(dir $(CLOCK_RATIO_CONTROL_RTL)) -p1 -R --batch --no-backup-if-mismatch --quiet \
	  < $(BRIDGE_CONTROL_PATCH) || { echo "FAIL clock_ratio_1ghz: $(BRIDGE_CONTROL_PATCH) does not reverse on rtl/"; exit 1; }
	@failed=0; \
	  for seed in $(CLOCK_RATIO_SEEDS); do \
	    log=$(CLOCK_RATIO_DIR)/seed_$$seed.log; status=0; \
	    timeout $(CHECK_TIMEOUT) $(call SIM_RUN,hyrrokkin_lz_tb,$(RTL_FILES) $(CLOCK_RATIO_BENCH) \
	      +test=clock_ratio +seed=$$seed) > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "phase 'clk 1000 MHz', clk 1000 ps" $$log; then \
	      echo "seed $$seed: BENCH PASS"; grep "phase 'clk 1000 MHz'" $$log | cut -d: -f3; \
	    else \
	      echo "FAIL clock_ratio_1ghz: seed $$seed, exit $$status, log $$log"; grep -m1 "^ERROR" $$log; failed=1; \
	    fi; \
	  done; \
	  log=$(CLOCK_RATIO_DIR)/control.log; status=0; \
	  timeout $(CHECK_TIMEOUT) $(call SIM_RUN,hyrrokkin_lz_tb,$(addprefix $(CLOCK_RATIO_CONTROL_RTL)/,$(notdir $(RTL_FILES))) \
	    $(CLOCK_RATIO_BENCH) +test=clock_ratio +seed=$(CLOCK_RATIO_CONTROL_SEED)) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH FAIL" $$log && grep -q "^ERROR at" $$log; then \
	    echo "control on the bridge of release 1.0: $$(grep -m1 "^ERROR at" $$log)"; \
	  else \
	    echo "FAIL clock_ratio_1ghz: the control on the bridge of release 1.0 ended without a bench error (exit $$status, log $$log)"; \
	    failed=1; \
	  fi; \
	  if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "PASS clock_ratio_1ghz: clock_ratio at 1 GHz passed for seeds $(CLOCK_RATIO_SEEDS), and its control failed"

# Scan shift through every chain: the chains are traced in the database,
# which also writes the netlist, the cell models and the chain latencies.
SCAN_SHIFT_FILES = $(SIM_ARGS_FROM) $(CHECK_DIR)/scan_shift/scan_shift.f $(MACRO_MODELS) tests/scan_shift_tb.sv

scan_shift:
	$(call need_sim_run,scan_shift)
	$(call run_check,scan_chains,env CHECK_DB=$(SCAN_DB) CHECK_OUT=$(CHECK_DIR)/scan_shift $(LAYOUT) flow/checks/scan_chains.tcl)
	$(call run_check,scan_shift,$(call SIM_RUN,scan_shift_tb,$(SCAN_SHIFT_FILES)))

# Clock tree at every corner and mode. Insertion delay and skew are judged
# on core_clk in the functional mode, slew wherever the constraints limit it.
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift
CLOCK_JUDGED_func := core_clk
CLOCK_JUDGED_shift :=
CLOCK_SPEF_slow := SS
CLOCK_SPEF_typical := TT
CLOCK_SPEF_fast := FF

define clock_report_rule
.PHONY: clock_report_$(1)_$(2)
clock_report_$(1)_$(2):
	$$(call run_check,clock_report,env CHECK_DB=$$(CLOCK_DB) CHECK_SDC=constraints/$(1).sdc CHECK_CORNER=$(2) \
	  CHECK_CLOCK=$$(CLOCK_JUDGED_$(1)) CHECK_SPEF=$$(wildcard $$(SIGNOFF_PARASITICS)/$$(CLOCK_SPEF_$(2)).spef) \
	  CHECK_SIGNOFF_REPORT=$$(SIGNOFF_REPORT) \
	  $$(LAYOUT) flow/checks/clock_report.tcl,clock_report_$(1)_$(2))
clock_report: clock_report_$(1)_$(2)
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report_rule,$(mode),$(corner)))))

# Stream ports after rst_n falls, through the reset synchronizer's clear arc,
# at every corner
RESET_PORTS_DB ?= $(FINAL_DEF)

define reset_ports_rule
.PHONY: reset_ports_$(1)
reset_ports_$(1):
	$$(call run_check,reset_ports,env CHECK_DB=$$(RESET_PORTS_DB) CHECK_SDC=constraints/func.sdc CHECK_CORNER=$(1) \
	  CHECK_SPEF=$$(wildcard $$(SIGNOFF_PARASITICS)/$$(CLOCK_SPEF_$(1)).spef) CHECK_SIGNOFF_REPORT=$$(SIGNOFF_REPORT) \
	  $$(LAYOUT) flow/checks/reset_ports.tcl,reset_ports_$(1))
reset_ports: reset_ports_$(1)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call reset_ports_rule,$(corner))))

# Power by unit and kind from the sign-off run's power and activity, with
# each SRAM's ce duty and each clock gate's enable duty on the workload.
# POWER_BEFORE names an earlier run's folder for a before column.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_BEFORE ?=
POWER_REPORT ?= $(REPORT_DIR)/power_breakdown.rpt

.PHONY: power_breakdown
power_breakdown:
	@mkdir -p $(REPORT_DIR)
	@python3 flow/scripts/power_breakdown.py $(POWER_RUN) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  --limits signoff/$(TOP).limits.toml --report $(POWER_REPORT)
