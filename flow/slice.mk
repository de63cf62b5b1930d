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
# GDS
# ----------------------------------------------------------------------

# The final DEF with the kit's cell layouts, each cell kept as an instance.
# The kit's SRAMs have no layout and stay empty cells.
GDS_VIEWS = $(shell echo 'source flow/common/platform.tcl; \
    foreach f [concat [list $$tech_lef] $$cell_lefs $$macro_lefs] { puts "--lef $$f" }; \
    foreach f $$cell_gds { puts "--gds $$f" }; puts "--lyt $$klayout_tech"' | tclsh)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def flow/common/merge_gds.py flow/common/platform.tcl
	@echo "GDS of bpa_slice"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; rm -f $@; exit 1; }

.PHONY: gds-slice
gds-slice: $(SLICE_DIR)/6_final.gds

# ----------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------

# Each timing view is written in a session of its own corner, from
# constraints without the drive of the inputs.
SLICE_VIEW_INPUTS := $(SLICE_DIR)/6_final.odb flow/slice/views.tcl $(FLOW_COMMON) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_slice/*.sdc))

$(SLICE_DIR)/6_final_slow.spef $(SLICE_DIR)/6_final_typical.spef $(SLICE_DIR)/6_final_fast.spef: $(SLICE_DIR)/6_final.odb ;

# The abstract writer bloats the obstructions past the outline over the
# edge pins, where the top's router then cannot reach them: the view is
# clipped to the outline.
$(SLICE_DIR)/bpa_slice_bloated.lef: $(SLICE_VIEW_INPUTS)
	@echo "abstract of bpa_slice"
	@VIEW=abstract STAGE_CORNERS=slow STAGE_SDC=constraints/bpa_slice/views.sdc \
	 $(call layout_script,bpa_slice,flow/slice/views.tcl,$(SLICE_DIR)/6_final.odb,$(SLICE_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(SLICE_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(SLICE_DIR)/bpa_slice.lef: $(SLICE_DIR)/bpa_slice_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(SLICE_DIR)/bpa_slice_%.lib: $(SLICE_VIEW_INPUTS) $(SLICE_DIR)/6_final_%.spef
	@echo "$* timing view of bpa_slice"
	@VIEW=$* STAGE_CORNERS=$* STAGE_SDC=constraints/bpa_slice/views.sdc \
	 $(call layout_script,bpa_slice,flow/slice/views.tcl,$(SLICE_DIR)/6_final.odb,$(SLICE_DIR)/logs/view_$*.log) \
	 || { tail -20 $(SLICE_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

SLICE_VIEWS := $(SLICE_DIR)/bpa_slice.lef \
    $(foreach corner,slow typical fast,$(SLICE_DIR)/bpa_slice_$(corner).lib $(SLICE_DIR)/6_final_$(corner).spef) \
    $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.sdc

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)

# ----------------------------------------------------------------------
# Project checks of the routed slice
# ----------------------------------------------------------------------

# A pattern through every scan chain of the final netlist, the SLVT share
# of the slice's cells, and the floorplan targets, utilization among them,
# on the final layout
$(eval $(call scan_shift,bpa_slice,$(SLICE_DIR)/6_final.v))

$(SLICE_DIR)/reports/slvt_share.ok: $(SLICE_DIR)/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(SLICE_DIR)/reports/slvt_share.txt
	@grep -q "^PASS" $(SLICE_DIR)/reports/slvt_share.txt && touch $@

$(SLICE_DIR)/reports/floorplan_final.ok: $(SLICE_DIR)/6_final.def scripts/check_floorplan
	@rm -f $@
	@$(PYTHON) scripts/check_floorplan --level slice --stage final --def $< | tee $(SLICE_DIR)/reports/floorplan_final.txt
	@grep -q " 0 failed" $(SLICE_DIR)/reports/floorplan_final.txt && touch $@

.PHONY: checks-slice
checks-slice: $(SLICE_DIR)/scan_shift/pass $(SLICE_DIR)/reports/slvt_share.ok $(SLICE_DIR)/reports/floorplan_final.ok

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

$(eval $(call layout_check,bpa_slice,check_place,flow/slice/check.tcl,$(SLICE_DIR)/3_place.odb))

# The picture is drawn from the DEF, which any viewer reads.
$(SLICE_DIR)/bpa_slice.png: $(SLICE_DIR)/6_final.def flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_init -exit flow/slice/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

.PHONY: check-slice picture-slice ci-slice
check-slice:   $(SLICE_DIR)/reports/check_place.ok
picture-slice: $(SLICE_DIR)/bpa_slice.png

# Continuous integration: the slice through placement, its checks, and
# equivalence of the placed netlist with the RTL
ci-slice: check-slice equiv-slice

# ----------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------

$(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;
$(eval $(call equivalence,bpa_slice,$(SLICE_DIR)/3_place.v,scan_out,{scan_en: 0}))

.PHONY: equiv-slice
equiv-slice: $(call equivalence_pass,bpa_slice)
