# Proofs that surviving mutants change no output, and of the register bridge

MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs
MUTANT_PROOF_SECONDS ?= 600
MUTANT_PROOF_SCRIPT := tests/mutant_proofs/prove.py

# Each survivor comes with a control mutant of the same harness that must be
# found to differ, so a harness that compares nothing fails.
MUTANT_PROOFS := hash_head_slot1_bit13 hash_head_root_bit12 \
  apb_regs_error_condition apb_regs_error_lost \
  apb_bridge_reset_term apb_bridge_reset_lost \
  match_collect_ready_open match_collect_ready_full

.PHONY: mutant_proofs bridge_proof $(addprefix mutant_proof_,$(MUTANT_PROOFS))

mutant_proofs: $(addprefix mutant_proof_,$(MUTANT_PROOFS))
	@echo "mutant_proofs: $(words $(MUTANT_PROOFS)) proofs gave the expected answer"

$(addprefix mutant_proof_,$(MUTANT_PROOFS)): mutant_proof_%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@python3 $(MUTANT_PROOF_SCRIPT) $* $(MUTANT_PROOF_DIR) --seconds $(MUTANT_PROOF_SECONDS)

# Register bridge with both clocks and both resets free
# The control runs the same proof on the bridge of release 1.0, which a
# reverse patch rebuilds from a copy of rtl/, and must find its known fault.
BRIDGE_PROOF_DIR := $(BUILD)/bridge_proof
BRIDGE_PROOF_SECONDS ?= 240
BRIDGE_CONTROL_PATCH := tests/cases/register_bridge_release_1_1.patch
BRIDGE_CONTROL_RTL := $(BRIDGE_PROOF_DIR)/release_1_0/rtl

bridge_proof:
	@rm -rf $(BRIDGE_PROOF_DIR)
	@mkdir -p $(BRIDGE_CONTROL_RTL)
	@cp rtl/*.sv $(BRIDGE_CONTROL_RTL)/
	@patch -d $(dir $(BRIDGE_CONTROL_RTL)) -p1 -R --batch --no-backup-if-mismatch --quiet \
	  < $(BRIDGE_CONTROL_PATCH) || { echo "bridge_proof: $(BRIDGE_CONTROL_PATCH) does not reverse on rtl/"; exit 1; }
	@status=0; \
	  python3 tests/bridge_proof/prove.py rtl $(BRIDGE_PROOF_DIR) \
	    --expect proved --seconds $(BRIDGE_PROOF_SECONDS) || status=1; \
	  python3 tests/bridge_proof/prove.py frozen $(BRIDGE_PROOF_DIR) --frozen $(BRIDGE_CONTROL_RTL) \
	    --check wrong_request --clean-start --expect failed --seconds $(BRIDGE_PROOF_SECONDS) || status=1; \
	  if [ $$status -ne 0 ]; then echo "bridge_proof: FAIL"; exit 1; fi
	@echo "bridge_proof: proved on rtl/, and the control on the bridge of release 1.0 failed as expected"
