# hyrrokkin_lz: clock tree, routing, ECO, GDS and pictures

SHIFT_SDC_FILE ?= $(SDC_DIR)/shift.sdc
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC_FILE))

ROUTE_COMMON := flow/route_settings.tcl flow/scripts/route_common.tcl $(SDC_FILES)

# The ECO stage repairs the routed database on its own extraction, and its
# result is the final layout. ECO=0 takes the routed stage as it is.
ECO ?= 1
FINAL_STAGE := $(if $(filter 1,$(ECO)),11_eco,10_route_detail)

.PHONY: spares cts cts_repair route_global route_detail eco final gds picture floorplan_picture route

$(eval $(call layout_stage,spares,6_1_spares,$(LAYOUT_DIR)/6_place_detail.odb))
$(eval $(call layout_stage,cts,7_cts,$(LAYOUT_DIR)/6_1_spares.odb $(ROUTE_COMMON)))
$(eval $(call layout_stage,cts_repair,8_cts_repair,$(LAYOUT_DIR)/7_cts.odb $(ROUTE_COMMON)))
$(eval $(call layout_stage,route_global,9_route_global,$(LAYOUT_DIR)/8_cts_repair.odb $(ROUTE_COMMON)))
$(eval $(call layout_stage,route_detail,10_route_detail,$(LAYOUT_DIR)/9_route_global.odb $(ROUTE_COMMON)))
$(eval $(call layout_stage,eco,11_eco,$(LAYOUT_DIR)/10_route_detail.odb $(ROUTE_COMMON)))

# Final layout: the last stage's DEF and netlist under the names that
# sign-off reads, and a database read back from that DEF. Sign-off and the
# metal-only ECO both work from the DEF, and the hand-off views of the base
# and of the ECO then come from databases made the same way: read from the
# stage's own database, the timing models differed by up to 10 ps.
FINAL_FILES := $(foreach ext,odb def v,$(LAYOUT_DIR)/final.$(ext))
FINAL_DB_SCRIPTS := flow/scripts/supply_pins_last.py flow/scripts/final_db.tcl
$(eval $(call stamp_rule,final,$(LAYOUT_DIR)/$(FINAL_STAGE).odb $(FINAL_DB_SCRIPTS),FINAL_STAGE))

# final_db DEF ODB
define final_db
	@echo "supply pins last: $(patsubst $(CURDIR)/%,%,$(1))"
	@python3 flow/scripts/supply_pins_last.py $(1) $(2).def
	$(call run_stage,final_db,FINAL_DB_DEF=$(2).def FINAL_DB_ODB=$(2) $(LAYOUT) $(FLOW_DIR)/scripts/final_db.tcl)
	@rm -f $(2).def
endef

$(FINAL_FILES) &: $(STAMP_DIR)/final.hash $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	@for ext in def v; do cp $(LAYOUT_DIR)/$(FINAL_STAGE).$$ext $(LAYOUT_DIR)/final.$$ext; done
	$(call final_db,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/final.odb)
	@echo "[final] $(FINAL_STAGE)"

final: $(FINAL_FILES)

# GDS: the final DEF streamed with its vias, cells' and macros' layouts merged
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS_FILES ?= $(foreach tag,L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_GDS_FILES ?=
GDS_ALLOW_EMPTY ?= fakeram.*
REMOVED_LAYERS ?= V7 M8 V8 M9
KIT_LAYER_MAP := $(PDK_DIR)/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
GDS_FILE := $(LAYOUT_DIR)/final.gds

$(eval $(call stamp_rule,gds,$(LAYOUT_DIR)/final.def flow/scripts/finish.py $(TECH_LEF) \
  $(CELL_GDS_FILES) $(MACRO_GDS_FILES) $(KIT_LAYER_MAP),GDS_ALLOW_EMPTY REMOVED_LAYERS))

$(GDS_FILE): $(STAMP_DIR)/gds.hash $(LAYOUT_DIR)/final.def
	$(call run_stage,gds,$(GDS_PYTHON) flow/scripts/finish.py --top $(TOP) \
	  --def $(LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/asap7_7m.lyt \
	  --layer-map $(PLATFORM_DIR)/asap7_7m.map --kit-layer-map $(KIT_LAYER_MAP) \
	  --removed-layers "$(REMOVED_LAYERS)" --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --gds $(CELL_GDS_FILES) $(MACRO_GDS_FILES) --out $@)

gds: $(GDS_FILE)

# Layout picture
PICTURE := $(BUILD)/$(TOP).png
# -exit makes a script error end the GUI, which would otherwise wait for
# input.
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit

$(PICTURE): $(LAYOUT_DIR)/final.def flow/scripts/picture.tcl
	@rm -f $@
	$(call run_stage,picture,PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) $(FLOW_DIR)/scripts/picture.tcl)
	@test -s $@ || { echo "picture: $(patsubst $(CURDIR)/%,%,$@) not written"; exit 1; }

picture: $(PICTURE)

# Floorplan picture, macros by function and cells by unit
# Qt writes 32-bit RGBA, so the image is cut to a 64-colour palette, about a
# quarter of the size.
FLOORPLAN_PICTURE := $(BUILD)/$(TOP)_floorplan.png
FLOORPLAN_PICTURE_TOOL ?= $(PICTURE_TOOL) -threads $(THREADS)
IMAGE_CONVERT ?= convert

$(FLOORPLAN_PICTURE): $(LAYOUT_DIR)/final.def flow/scripts/floorplan_picture.tcl flow/settings.tcl
	@rm -f $@
	$(call run_stage,floorplan_picture,PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
	  $(FLOORPLAN_PICTURE_TOOL) $(FLOW_DIR)/scripts/floorplan_picture.tcl)
	@test -s $@ || { echo "floorplan_picture: $(patsubst $(CURDIR)/%,%,$@) not written"; exit 1; }
	@echo "palette of 64 colours: $(patsubst $(CURDIR)/%,%,$@)"
	@$(IMAGE_CONVERT) $@ -colors 64 PNG8:$@

floorplan_picture: $(FLOORPLAN_PICTURE)

route: gds picture floorplan_picture

# Worst setup path of each path class in func at the slow corner, on the
# database of CLASS_STAGE (for example 9_route_global)
CLASS_STAGE ?= 9_route_global
.PHONY: path_classes
path_classes: $(LAYOUT_DIR)/$(CLASS_STAGE).odb
	$(call run_stage,path_classes_$(CLASS_STAGE),CLASS_STAGE=$(CLASS_STAGE) $(LAYOUT) $(FLOW_DIR)/scripts/path_classes.tcl)
	@sed -n '1,/^$$/p' $(REPORT_DIR)/$(CLASS_STAGE)_classes.rpt
