# Metal-only ECO on the base layers
# The base design's sources stay as released. The patches in eco/ are applied
# to a copy of rtl/, tb/, tests/ and macros/ under build/eco/src, whose RTL is
# synthesized alone for the equivalence proof, while the layout change is
# made from the spare cells of the base's routed database.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests macros
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco

.PHONY: eco_src eco_synth

# Patched copy
$(eval $(call stamp_rule,eco_src,$(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f)),ECO_COPIED))

$(ECO_SRC)/.patched: $(STAMP_DIR)/eco_src.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco_src] $$patch: $$(head -1 $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco_src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco_src: $(ECO_SRC)/.patched

# Synthesis of the patched RTL alone, for the equivalence proof
$(eval $(call stamp_rule,eco_synth,$(STAMP_DIR)/eco_src.hash $(SYNTH_INPUTS),TOP RTL_FILES SDC_FILE SYNTH_VTS SYNTH_VERSION))

$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.hash $(ECO_SRC)/.patched
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call run_stage,eco_synth,SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL_FILES)" \
	  SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" $(SYNTH))

eco_synth: $(ECO_NETLIST)

# ECO stage on the base's routed layout
# The plan's gates are taken from the spare cells and connected, the changed
# nets are routed in a session of their own with every other net held as a
# special net, and their wires are spliced into the base DEF.
ECO_PLAN := eco/status_register.tcl
ECO_BASE_DEF := $(LAYOUT_DIR)/final.def
ECO_SCRIPTS := flow/scripts/metal_eco.tcl flow/scripts/metal_eco_route.tcl flow/scripts/eco_splice.py \
  flow/scripts/metal_eco_final.tcl
ECO_FROZEN_LAYERS := V5 M6 V6 M7
ECO_STAGE_ENV := LAYOUT_DIR=$(ECO_LAYOUT_DIR) REPORT_DIR=$(ECO_REPORT_DIR) ECO_BASE_DEF=$(ECO_BASE_DEF) \
  ECO_PLAN=$(ECO_PLAN)

.PHONY: metal_eco eco_final eco_gds eco_floorplan_picture eco_route eco_equiv eco_signoff_checks \
  eco_mutant_proofs eco_bridge_proof

$(eval $(call stamp_rule,metal_eco,$(ECO_BASE_DEF) $(ECO_PLAN) $(ECO_SCRIPTS) $(ROUTE_COMMON) $(FLOW_COMMON), \
  LAYOUT_VERSION ECO_FROZEN_LAYERS))

$(ECO_LAYOUT_DIR)/12_metal_eco.odb: $(STAMP_DIR)/metal_eco.hash
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO_REPORT_DIR)
	$(call run_stage,metal_eco_patch,$(ECO_STAGE_ENV) $(LAYOUT) $(FLOW_DIR)/scripts/metal_eco.tcl)
	$(call run_stage,metal_eco_route,$(ECO_STAGE_ENV) $(LAYOUT) $(FLOW_DIR)/scripts/metal_eco_route.tcl)
	$(call run_stage,metal_eco_splice,python3 flow/scripts/eco_splice.py --base $(ECO_BASE_DEF) \
	  --patched $(ECO_LAYOUT_DIR)/12_metal_eco_patched.def --routed $(ECO_LAYOUT_DIR)/12_metal_eco_routed.def \
	  --nets $(ECO_LAYOUT_DIR)/12_metal_eco_nets.txt --tech-lef $(TECH_LEF) \
	  --frozen-layers "$(ECO_FROZEN_LAYERS)" --out $(ECO_LAYOUT_DIR)/12_metal_eco_spliced.def \
	  --report $(ECO_REPORT_DIR)/metal_eco_splice.rpt)
	$(call run_stage,metal_eco_final,$(ECO_STAGE_ENV) $(LAYOUT) $(FLOW_DIR)/scripts/metal_eco_final.tcl)

metal_eco: $(ECO_LAYOUT_DIR)/12_metal_eco.odb

# Final database and GDS of the ECO, under the names that sign-off reads
ECO_FINAL_FILES := $(foreach ext,odb def v,$(ECO_LAYOUT_DIR)/final.$(ext))

$(ECO_FINAL_FILES) &: $(ECO_LAYOUT_DIR)/12_metal_eco.odb $(FINAL_DB_SCRIPTS)
	@for ext in def v; do cp $(ECO_LAYOUT_DIR)/12_metal_eco.$$ext $(ECO_LAYOUT_DIR)/final.$$ext; done
	$(call final_db,$(ECO_LAYOUT_DIR)/final.def,$(ECO_LAYOUT_DIR)/final.odb)
	@echo "[eco_final] 12_metal_eco"

eco_final: $(ECO_FINAL_FILES)

ECO_GDS := $(ECO_LAYOUT_DIR)/final.gds
$(eval $(call stamp_rule,eco_gds,$(ECO_LAYOUT_DIR)/final.def flow/scripts/finish.py $(TECH_LEF) \
  $(CELL_GDS_FILES) $(MACRO_GDS_FILES) $(KIT_LAYER_MAP),GDS_ALLOW_EMPTY REMOVED_LAYERS))

$(ECO_GDS): $(STAMP_DIR)/eco_gds.hash $(ECO_LAYOUT_DIR)/final.def
	$(call run_stage,eco_gds,$(GDS_PYTHON) flow/scripts/finish.py --top $(TOP) \
	  --def $(ECO_LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/asap7_7m.lyt \
	  --layer-map $(PLATFORM_DIR)/asap7_7m.map --kit-layer-map $(KIT_LAYER_MAP) \
	  --removed-layers "$(REMOVED_LAYERS)" --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --gds $(CELL_GDS_FILES) $(MACRO_GDS_FILES) --out $@)

eco_gds: $(ECO_GDS)

# Picture of the layout that ships
ECO_PICTURE := $(ECO_DIR)/$(TOP).png

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/final.def flow/scripts/picture.tcl
	@rm -f $@
	$(call run_stage,eco_picture,PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) $(FLOW_DIR)/scripts/picture.tcl)
	@test -s $@ || { echo "eco_picture: $@ not written"; exit 1; }

eco_route: eco_gds $(ECO_PICTURE)

# Equivalence
# The final netlist is proved equal to the synthesis of the patched RTL, and
# that synthesis to the patched RTL, because the checker finds no pairing of
# the layout's registers with the RTL's reference directly.
ECO_EQUIV_DIR := $(EQUIV_DIR)/eco
ECO_EQUIV_LIBS = "$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)"

eco_equiv: $(ECO_LAYOUT_DIR)/final.v $(ECO_NETLIST)
	$(call run_stage,eco_equiv_job_synth,$(EQUIV_JOB) $(ECO_EQUIV_DIR)/synth $(TOP) $(ECO_NETLIST) \
	  "$(ECO_RTL_FILES)" $(ECO_EQUIV_LIBS) $(ECO_SYNTH_DIR)/stages)
	$(call run_stage,eco_equiv_synth,cd $$(realpath $(ECO_EQUIV_DIR)/synth) && $(EQUIV) job.yaml)
	$(call run_stage,eco_equiv_job_layout,$(EQUIV_JOB) $(ECO_EQUIV_DIR)/layout $(TOP) $(ECO_LAYOUT_DIR)/final.v \
	  "$(ECO_RTL_FILES)" $(ECO_EQUIV_LIBS) "" $(ECO_NETLIST))
	$(call run_stage,eco_equiv_layout,cd $$(realpath $(ECO_EQUIV_DIR)/layout) && $(EQUIV) job.yaml)

# The own checks on the ECO's layout and RTL
eco_signoff_checks: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory signoff_checks FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def \
	  FINAL_GDS=$(ECO_GDS) CHECK_DIR=$(ECO_REPORT_DIR)/checks SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	  SIGNOFF_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json \
	  RTL_FILES="$(ECO_RTL_FILES)" CLOCK_RATIO_TB_DIR=$(ECO_SRC)/tb

# Proofs on the patched copy
# The mutant proofs and the bridge proof run on the patched harnesses and
# RTL as on the base. The bridge proof's control is the base's.
ECO_PROOF_DIR := $(ECO_DIR)/proofs

eco_mutant_proofs: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_PROOF_DIR)/mutants
	@status=0; for proof in $(MUTANT_PROOFS); do \
	  python3 $(ECO_SRC)/tests/mutant_proofs/prove.py $$proof $(ECO_PROOF_DIR)/mutants \
	    --seconds $(MUTANT_PROOF_SECONDS) || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "eco_mutant_proofs: FAIL"; exit 1; fi
	@echo "eco_mutant_proofs: $(words $(MUTANT_PROOFS)) proofs gave the expected answer"

eco_bridge_proof: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_PROOF_DIR)/bridge
	@python3 $(ECO_SRC)/tests/bridge_proof/prove.py rtl $(ECO_PROOF_DIR)/bridge \
	  --expect proved --seconds $(BRIDGE_PROOF_SECONDS) || { echo "eco_bridge_proof: FAIL"; exit 1; }
	@echo "eco_bridge_proof: proved on the patched RTL"

# Hand-off views of the ECO's layout, and their comparison with the base's
# The arcs that the ECO moves by more than 5 ps at either corner are listed
# with their cause in eco/changed_arcs.txt.
ECO_HANDOFF_VARS := HANDOFF_LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  HANDOFF_WORK_DIR=$(ECO_DIR)/handoff_work HANDOFF_STAMP=eco_handoff SIGNOFF_RUN_DIR=$(ECO_SIGNOFF_DIR)

.PHONY: eco_handoff eco_handoff_compare

eco_handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco_handoff_compare:
	$(MAKE) --no-print-directory handoff_compare $(ECO_HANDOFF_VARS) HANDOFF_REFERENCE=$(BUILD)/handoff \
	  HANDOFF_CHANGED_ARCS=eco/changed_arcs.txt
