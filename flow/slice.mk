# ----------------------------------------------------------------------
# slice.mk
# Slice stages from synthesis to GDS, views and checks
# ----------------------------------------------------------------------

SLICE_DIR := $(BUILD)/bpa_slice

# Every slice step runs on six threads.
SLICE_THREADS ?= 6
$(SLICE_DIR)/%: THREADS = $(SLICE_THREADS)

bpa_slice_TOP         = bpa_slice
bpa_slice_DESIGN_JSON = designs/bpa_slice.json
bpa_slice_RTL         = rtl/common/*.v rtl/slice/*.v
bpa_slice_SDC         = constraints/bpa_slice/flow.sdc
bpa_slice_BLACKBOXES  =

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

$(eval $(call layout_stage,bpa_slice,1_floorplan,flow/slice/floorplan.tcl,$(SLICE_DIR)/synth.v,flow/slice/settings.tcl))
$(eval $(call layout_stage,bpa_slice,2_pdn,flow/slice/pdn.tcl,$(SLICE_DIR)/1_floorplan.odb,flow/slice/settings.tcl))
$(eval $(call layout_stage,bpa_slice,3_place,flow/slice/place.tcl,$(SLICE_DIR)/2_pdn.odb,flow/slice/settings.tcl))
$(eval $(call layout_stage,bpa_slice,4_cts,flow/slice/cts.tcl,$(SLICE_DIR)/3_place.odb,flow/slice/settings.tcl))
$(eval $(call layout_stage,bpa_slice,5_route,flow/slice/route.tcl,$(SLICE_DIR)/4_cts.odb,flow/slice/settings.tcl))
$(eval $(call layout_stage,bpa_slice,6_final,flow/slice/final.tcl,$(SLICE_DIR)/5_route.odb,flow/slice/settings.tcl))

$(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.sdc: $(SLICE_DIR)/6_final.odb ;

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice final-slice

synth-slice:     $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/1_floorplan.odb
pdn-slice:       $(SLICE_DIR)/2_pdn.odb
place-slice:     $(SLICE_DIR)/3_place.odb
cts-slice:       $(SLICE_DIR)/4_cts.odb
route-slice:     $(SLICE_DIR)/5_route.odb
final-slice:     $(SLICE_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

$(eval $(call layout_check,bpa_slice,check_place,flow/slice/check.tcl,$(SLICE_DIR)/3_place.odb))

# The router's databases are laypnr's own, so the picture is drawn from DEF.
$(SLICE_DIR)/bpa_slice.png: $(SLICE_DIR)/3_place.def flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -exit flow/slice/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

.PHONY: check-slice picture-slice ci-slice
check-slice:   $(SLICE_DIR)/reports/check_place.ok
picture-slice: $(SLICE_DIR)/bpa_slice.png

# Continuous integration: the slice through placement, its checks, and
# equivalence of the placed netlist with the RTL
ci-slice: check-slice eqcheck-slice

# ----------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------

$(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;
$(eval $(call equivalence,bpa_slice,$(SLICE_DIR)/3_place.v,scan_out,{scan_en: 0}))

.PHONY: eqcheck-slice
eqcheck-slice: $(SLICE_DIR)/eqcheck/pass
