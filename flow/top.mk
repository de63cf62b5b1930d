# ----------------------------------------------------------------------
# top.mk
# Top stages: slice abstract, floorplan, power grid, placement
# ----------------------------------------------------------------------

TOP_DIR := $(BUILD)/bpa_top

# The abstract of the placed slice replaces the early one once it exists
SLICE_ABSTRACT_FROM := $(if $(wildcard $(SLICE_DIR)/3_place.odb),$(SLICE_DIR)/3_place.odb,$(SLICE_DIR)/synth.v)
TOP_SETTINGS        := flow/top/load.tcl flow/top/settings.tcl flow/top/outline.tcl

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

$(eval $(call layout_stage,bpa_top,slice_abstract,flow/top/slice_abstract.tcl,$(SLICE_ABSTRACT_FROM),$(TOP_SETTINGS)))
$(TOP_DIR)/bpa_slice.lef: $(TOP_DIR)/slice_abstract.odb ;

$(eval $(call layout_stage,bpa_top,1_floorplan,flow/top/1_floorplan.tcl,$(TOP_DIR)/synth.v,$(TOP_SETTINGS) $(TOP_DIR)/bpa_slice.lef))
$(TOP_DIR)/1_floorplan.sum: $(TOP_DIR)/bpa_slice.lef
$(eval $(call layout_stage,bpa_top,2_pdn,flow/top/2_pdn.tcl,$(TOP_DIR)/1_floorplan.odb,$(TOP_SETTINGS)))
$(eval $(call layout_stage,bpa_top,3_place,flow/top/3_place.tcl,$(TOP_DIR)/2_pdn.odb,$(TOP_SETTINGS)))

# ----------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SLICE_LEF=$(TOP_DIR)/bpa_slice.lef \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: outline-top floorplan-top pdn-top place-top picture-top check-top

outline-top:
	$(PYTHON) scripts/outline.py

floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top:       $(TOP_DIR)/2_pdn.odb
place-top:     $(TOP_DIR)/3_place.odb
picture-top:   $(TOP_DIR)/3_place.png

# Before the chains are stitched, CHECK_ARGS=--no-scan skips the chain count
check-top: $(TOP_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan --level top --def $< $(CHECK_ARGS)
