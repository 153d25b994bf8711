# Controls of the SRAM clock gates and of the read-data captures behind them

GATE_CONTROL_DIR := $(BUILD)/gate_controls
GATE_CONTROL_CASES ?= tests/cases
GATE_CONTROL_TEST ?= edges
GATE_CONTROL_SEED ?= 1
GATE_CONTROL_TIMEOUT ?= 600
GATE_CONTROL_BENCH = $(MACRO_MODELS) $(CLOCK_GATE_MODEL) model/lz_model.sv tb/lz_tb_pkg.sv tb/hyrrokkin_lz_tb.sv

# Patch name and the assertion that must fail on it
GATE_CONTROLS := \
  gate_enable_cut:a_gate_open \
  gate_enable_stuck:a_gate_closed \
  history_capture_late:a_history_capture \
  history_ahead_capture_late:a_history_ahead_capture \
  head_capture_late:a_head_capture \
  walker_capture_late:a_walker_capture \
  engine_capture_late:a_engine_capture \
  trace_capture_late:a_trace_capture \
  gate_stuck_high:a_gate_low \
  list_read_swapped:a_list_read_data \
  choice_read_swapped:a_choice_read_data

.PHONY: gate_controls

# Each patch goes onto a fresh copy of rtl/ and runs one bench test. A late
# capture still reads the right data behind a closed gate, so the bench alone
# may pass. A control passes only on a non-zero exit whose first error names
# its assertion. A clean run, a timeout or another first error fails it.
gate_controls:
	$(call need_sim_run,gate_controls)
	@rm -rf $(GATE_CONTROL_DIR)
	@failed=0; \
	  for control in $(GATE_CONTROLS); do \
	    name=$${control%%:*}; label=$${control#*:}; dir=$(GATE_CONTROL_DIR)/$$name; log=$$dir/run.log; \
	    mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	    if ! patch -d $$dir -p1 --batch --no-backup-if-mismatch --quiet \
	        < $(GATE_CONTROL_CASES)/$$name.patch > $$dir/patch.log 2>&1; then \
	      echo "FAIL $$name: $(GATE_CONTROL_CASES)/$$name.patch does not apply to rtl/"; failed=1; continue; \
	    fi; \
	    status=0; \
	    timeout $(GATE_CONTROL_TIMEOUT) $(call SIM_RUN,hyrrokkin_lz_tb,$(addprefix $$dir/,$(RTL_FILES)) \
	      $(GATE_CONTROL_BENCH) +test=$(GATE_CONTROL_TEST) +seed=$(GATE_CONTROL_SEED)) > $$log 2>&1 || status=$$?; \
	    first=$$(grep -E -m1 -A1 "ERROR|Error" $$log); \
	    bench=$$(grep -E -m1 "^BENCH (PASS|FAIL)" $$log || echo "no verdict"); \
	    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && printf '%s\n' "$$first" | grep -qw "$$label"; then \
	      echo "$$name: $$label failed first (exit $$status, bench alone $$bench)"; \
	    else \
	      echo "FAIL $$name: $$label did not fail first (exit $$status, bench $$bench, log $$log)"; \
	      if [ -n "$$first" ]; then printf '%s\n' "$$first"; fi; failed=1; \
	    fi; \
	  done; \
	  if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "PASS gate_controls"
