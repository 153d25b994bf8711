# Proof of the register bridge at any ratio of the two clocks

BRIDGE_PROOF_DIR := $(BUILD)/bridge_proof
BRIDGE_PROOF_SECONDS ?= 240
BRIDGE_PROOF_SYNC ?= free
BRIDGE_PROOF_SCRIPT := tests/bridge_proof/prove.py

.PHONY: bridge_proof

# The control runs the answer check alone on the release 1.0 sources, whose
# orphaned acknowledge it must find. Both runs report before the target fails.
bridge_proof:
	@mkdir -p $(BRIDGE_PROOF_DIR)
	@status=0; \
	  python3 $(BRIDGE_PROOF_SCRIPT) rtl $(BRIDGE_PROOF_DIR) --sync $(BRIDGE_PROOF_SYNC) \
	    --expect proved --seconds $(BRIDGE_PROOF_SECONDS) || status=1; \
	  python3 $(BRIDGE_PROOF_SCRIPT) release_1_0 $(BRIDGE_PROOF_DIR) --sync $(BRIDGE_PROOF_SYNC) \
	    --check wrong_request --clean-start --expect failed --seconds $(BRIDGE_PROOF_SECONDS) || status=1; \
	  if [ $$status -ne 0 ]; then echo "bridge_proof: FAIL"; exit 1; fi
	@echo "bridge_proof: proved on rtl/, and the release 1.0 control failed as expected"
