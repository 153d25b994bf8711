# Further draws of sign-off's DRC windows on the final layout
# Sign-off's DRC runs the kit's deck on a fifth of the die's windows, drawn
# by a seed. Each further draw is a run of the drc check alone with another
# seed, in a folder of its own, and drc_windows counts the windows that the
# whole sign-off run and the draws checked between them.

DRC_SEEDS ?=
DRC_SEED_DIR := $(BUILD)/drc_seeds
DRC_THREADS ?= 3
DRC_WINDOW_REPORT := $(REPORT_DIR)/drc_windows.rpt
# The draws are taken in the order of their seeds.
DRC_RUNS ?= $(BUILD)/signoff/$(TOP) $(shell ls -d $(DRC_SEED_DIR)/seed_*/ 2>/dev/null | sed 's|/$$||' | sort -V)

.PHONY: drc_seeds drc_windows

# For example DRC_SEEDS="2 3 4"
drc_seeds: $(GDS_FILE)
	@test -n "$(DRC_SEEDS)" || { echo "drc_seeds: set DRC_SEEDS"; exit 1; }
	@mkdir -p $(DRC_SEED_DIR)
	@status=0; for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_THREADS) \
	    --out $(DRC_SEED_DIR)/seed_$$seed > $(DRC_SEED_DIR)/seed_$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(tail -1 $(DRC_SEED_DIR)/seed_$$seed.log)"; done; exit $$status

drc_windows:
	@mkdir -p $(REPORT_DIR)
	@$(GDS_PYTHON) flow/scripts/drc_windows.py --def $(FINAL_DEF) --runs $(DRC_RUNS) --threads $(THREADS) \
	  --report $(DRC_WINDOW_REPORT)
