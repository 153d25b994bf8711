# DRC windows of the metal-only ECO against sign-off's DRC runs
# Sign-off's DRC checks a fifth of the die's windows, drawn by a seed, so
# further draws on the ECO's layout may be needed until every window that
# holds a rerouted net has been checked. Each draw is a run of
# the ECO configuration's drc check alone, in a folder of its own.

ECO_DRC_START ?= $(ECO_BASE_DEF)
ECO_DRC_RESULT ?= $(ECO_LAYOUT_DIR)/final.def
ECO_DRC_SEEDS ?=
ECO_DRC_SEED_DIR := $(BUILD)/eco_drc
ECO_DRC_RUNS ?= $(ECO_SIGNOFF_DIR) $(patsubst %/,%,$(wildcard $(ECO_DRC_SEED_DIR)/seed_*/))
ECO_DRC_ARGS ?= --require-all
ECO_DRC_THREADS ?= 3
ECO_DRC_REPORT := $(ECO_REPORT_DIR)/eco_drc_windows.rpt
ECO_DRC_LEFS = $(TECH_LEF) $(foreach tag,$(patsubst %VT,%,$(SYNTH_VTS)), \
  $(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

.PHONY: eco_drc_windows eco_drc_seeds

eco_drc_windows:
	@mkdir -p $(ECO_REPORT_DIR)
	$(GDS_PYTHON) flow/scripts/eco_drc_windows.py --start $(ECO_DRC_START) --result $(ECO_DRC_RESULT) \
	  --lef $(ECO_DRC_LEFS) --runs $(ECO_DRC_RUNS) --threads $(THREADS) --report $(ECO_DRC_REPORT) $(ECO_DRC_ARGS)

# Further draws, for example ECO_DRC_SEEDS="2 3 4"
eco_drc_seeds: $(ECO_GDS)
	@test -n "$(ECO_DRC_SEEDS)" || { echo "eco_drc_seeds: set ECO_DRC_SEEDS"; exit 1; }
	@mkdir -p $(ECO_DRC_SEED_DIR)
	@status=0; for seed in $(ECO_DRC_SEEDS); do \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only drc --seed $$seed -j $(ECO_DRC_THREADS) \
	    --out $(ECO_DRC_SEED_DIR)/seed_$$seed > $(ECO_DRC_SEED_DIR)/seed_$$seed.log 2>&1 || status=1; \
	  tail -2 $(ECO_DRC_SEED_DIR)/seed_$$seed.log; done; exit $$status
