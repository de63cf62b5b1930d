# ----------------------------------------------------------------------
# c0.mk
# Revision C0, the 900 MHz grade: both levels from synthesis to GDS
# ----------------------------------------------------------------------

# C0 takes A0's function with the descriptor check of eco/c0 (the sources
# of make c0-sources), the 1.111 ns clock of constraints/bpa_*_c0, and runs the
# project's flow scripts with the settings of flow/c0 over each level's
# own. A0's folders are left alone: every C0 file lies under c0,
# bpa_slice_c0 and bpa_top_c0.

SLICE_C0_DIR := $(BUILD)/bpa_slice_c0
TOP_C0_DIR   := $(BUILD)/bpa_top_c0

C0_SLICE_SETTINGS := flow/slice/settings.tcl flow/c0/slice.tcl flow/eco/spares.tcl constraints/sram/bpa_slice.sdc
C0_TOP_SETTINGS   := $(TOP_SETTINGS) flow/c0/top.tcl flow/eco/spares.tcl

# ----------------------------------------------------------------------
# C0 sources
# ----------------------------------------------------------------------

# Copies of rtl/ and of the bench copies, with the patches of eco/c0
# applied in name order
C0_DIR     := $(BUILD)/c0
C0_SRC     := $(C0_DIR)/src
C0_PATCHES := $(sort $(wildcard eco/c0/*.patch))
C0_ORIGINS := $(sort $(wildcard rtl/*/*.v))

$(C0_DIR)/src.sum: FORCE
	@$(call stamp,$(C0_PATCHES) $(C0_ORIGINS) scripts/patched_design.py,c0)

$(C0_SRC)/applied: $(C0_DIR)/src.sum $(BENCH_COPY)/applied
	@echo "C0 sources"
	@rm -rf $(C0_SRC) && mkdir -p $(C0_SRC)
	@cp -r rtl $(BENCH_COPY)/tb $(BENCH_COPY)/model $(C0_SRC)/
	@for patch in $(C0_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(C0_SRC) < $$patch > $(C0_DIR)/patch.log 2>&1 \
	    || { cat $(C0_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(C0_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a C0 patch left rejects"; exit 1; fi
	@$(PYTHON) scripts/patched_design.py --source designs/bpa_slice.json --prefix $(C0_SRC) --out $(C0_DIR)/bpa_slice.json
	@$(PYTHON) scripts/patched_design.py --source design.json --prefix $(C0_SRC) --out $(C0_DIR)/bpa_top.json
	@touch $@

.PHONY: c0-sources
c0-sources: $(C0_SRC)/applied

# The design bench, the slice bench and the reset check on the C0 copies
# at C0's clock
C0_BENCH_ARGS = BENCH_DIR=$(BUILD)/bench_c0 SLICE_BENCH_DIR=$(BUILD)/bench_slice_c0 BENCH_PERIOD=1.111 \
    BENCH_RTL="$(addprefix $(C0_SRC)/,$(BENCH_RTL))" \
    SLICE_BENCH_RTL="$(addprefix $(C0_SRC)/,$(SLICE_BENCH_RTL))" \
    BENCH_ROOT=$(C0_SRC)

.PHONY: bench-c0 bench-slice-c0
bench-c0: c0-sources
	$(MAKE) --no-print-directory bench $(C0_BENCH_ARGS)

bench-slice-c0: c0-sources
	$(MAKE) --no-print-directory bench-slice $(C0_BENCH_ARGS)

# ----------------------------------------------------------------------
# Synthesis at 1.111 ns
# ----------------------------------------------------------------------

bpa_slice_c0_TOP         = bpa_slice
bpa_slice_c0_DESIGN_JSON = $(C0_DIR)/bpa_slice.json
bpa_slice_c0_SDC         = constraints/bpa_slice_c0/flow.sdc
bpa_slice_c0_BLACKBOXES  =

bpa_top_c0_TOP           = bpa_top
bpa_top_c0_DESIGN_JSON   = $(C0_DIR)/bpa_top.json
bpa_top_c0_SDC           = constraints/bpa_top_c0/flow.sdc
bpa_top_c0_BLACKBOXES    = bpa_slice

$(SLICE_C0_DIR)/rtl.f $(TOP_C0_DIR)/rtl.f: $(C0_SRC)/applied

# ----------------------------------------------------------------------
# Slice stages
# ----------------------------------------------------------------------

$(SLICE_C0_DIR)/%: THREADS = $(SLICE_THREADS)
$(SLICE_C0_DIR)/%: export DESIGN_TOP = bpa_slice
$(SLICE_C0_DIR)/%: export REVISION_SETTINGS = flow/c0/slice.tcl

$(eval $(call layout_stage,bpa_slice_c0,1_floorplan,flow/slice/floorplan.tcl,$(SLICE_C0_DIR)/synth.v,$(C0_SLICE_SETTINGS)))
$(eval $(call layout_stage,bpa_slice_c0,2_pdn,flow/slice/pdn.tcl,$(SLICE_C0_DIR)/1_floorplan.odb,$(C0_SLICE_SETTINGS)))
$(eval $(call layout_stage,bpa_slice_c0,3_place,flow/slice/place.tcl,$(SLICE_C0_DIR)/2_pdn.odb,$(C0_SLICE_SETTINGS)))
$(eval $(call layout_stage,bpa_slice_c0,4_cts,flow/slice/cts.tcl,$(SLICE_C0_DIR)/3_place.odb,$(C0_SLICE_SETTINGS)))
$(eval $(call layout_stage,bpa_slice_c0,5_route,flow/slice/route.tcl,$(SLICE_C0_DIR)/4_cts.odb,$(C0_SLICE_SETTINGS)))
$(eval $(call layout_stage,bpa_slice_c0,6_final,flow/slice/final.tcl,$(SLICE_C0_DIR)/5_route.odb,$(C0_SLICE_SETTINGS)))

$(SLICE_C0_DIR)/3_place.v: $(SLICE_C0_DIR)/3_place.odb ;
$(SLICE_C0_DIR)/6_final.v $(SLICE_C0_DIR)/6_final.sdc: $(SLICE_C0_DIR)/6_final.odb ;
$(SLICE_C0_DIR)/6_final_slow.spef $(SLICE_C0_DIR)/6_final_typical.spef $(SLICE_C0_DIR)/6_final_fast.spef: $(SLICE_C0_DIR)/6_final.odb ;

.PHONY: synth-slice-c0 floorplan-slice-c0 place-slice-c0 cts-slice-c0 route-slice-c0 final-slice-c0
synth-slice-c0:     $(SLICE_C0_DIR)/synth.v
floorplan-slice-c0: $(SLICE_C0_DIR)/1_floorplan.odb
place-slice-c0:     $(SLICE_C0_DIR)/3_place.odb
cts-slice-c0:       $(SLICE_C0_DIR)/4_cts.odb
route-slice-c0:     $(SLICE_C0_DIR)/5_route.odb
final-slice-c0:     $(SLICE_C0_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Slice GDS and views
# ----------------------------------------------------------------------

$(SLICE_C0_DIR)/6_final.gds: $(SLICE_C0_DIR)/6_final.def flow/common/merge_gds.py flow/common/platform.tcl
	@echo "GDS of bpa_slice_c0"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    > $(SLICE_C0_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_C0_DIR)/logs/gds.log; rm -f $@; exit 1; }

SLICE_C0_VIEW_INPUTS := $(SLICE_C0_DIR)/6_final.odb flow/slice/views.tcl $(FLOW_COMMON) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_slice/*.sdc constraints/bpa_slice_c0/*.sdc)) constraints/sram/bpa_slice.sdc

$(SLICE_C0_DIR)/bpa_slice_bloated.lef: $(SLICE_C0_VIEW_INPUTS)
	@echo "abstract of bpa_slice_c0"
	@VIEW=abstract STAGE_CORNERS=slow STAGE_SDC=constraints/bpa_slice_c0/views.sdc \
	 $(call layout_script,bpa_slice_c0,flow/slice/views.tcl,$(SLICE_C0_DIR)/6_final.odb,$(SLICE_C0_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(SLICE_C0_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(SLICE_C0_DIR)/bpa_slice.lef: $(SLICE_C0_DIR)/bpa_slice_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(SLICE_C0_DIR)/bpa_slice_%.lib: $(SLICE_C0_VIEW_INPUTS) $(SLICE_C0_DIR)/6_final_%.spef
	@echo "$* timing view of bpa_slice_c0"
	@VIEW=$* STAGE_CORNERS=$* STAGE_SDC=constraints/bpa_slice_c0/views.sdc \
	 $(call layout_script,bpa_slice_c0,flow/slice/views.tcl,$(SLICE_C0_DIR)/6_final.odb,$(SLICE_C0_DIR)/logs/view_$*.log) \
	 || { tail -20 $(SLICE_C0_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

SLICE_C0_LIBS  := $(foreach corner,slow typical fast,$(SLICE_C0_DIR)/bpa_slice_$(corner).lib)
SLICE_C0_VIEWS := $(SLICE_C0_DIR)/bpa_slice.lef $(SLICE_C0_LIBS) \
    $(foreach corner,slow typical fast,$(SLICE_C0_DIR)/6_final_$(corner).spef) \
    $(SLICE_C0_DIR)/6_final.gds $(SLICE_C0_DIR)/6_final.def $(SLICE_C0_DIR)/6_final.v $(SLICE_C0_DIR)/6_final.sdc

.PHONY: gds-slice-c0 views-slice-c0
gds-slice-c0:   $(SLICE_C0_DIR)/6_final.gds
views-slice-c0: $(SLICE_C0_VIEWS)

# ----------------------------------------------------------------------
# Slice checks: equivalence, placement checks, scan, SLVT, floorplan
# ----------------------------------------------------------------------

# The placed netlist against the patched RTL, as for A0
$(eval $(call equivalence,bpa_slice_c0,$(SLICE_C0_DIR)/3_place.v,scan_out,{scan_en: 0}))
$(eval $(call layout_check,bpa_slice_c0,check_place,flow/slice/check.tcl,$(SLICE_C0_DIR)/3_place.odb))

# The spare flops stay off the chains, by the list of the placement stage
$(SLICE_C0_DIR)/spares.txt: $(SLICE_C0_DIR)/3_place.odb ;
$(eval $(call scan_shift,bpa_slice_c0,$(SLICE_C0_DIR)/6_final.v,,$(SLICE_C0_DIR)/spares.txt))

$(SLICE_C0_DIR)/reports/slvt_share.ok: $(SLICE_C0_DIR)/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(@D)/slvt_share.txt
	@grep -q "^PASS" $(@D)/slvt_share.txt && touch $@

# Utilization and the rest of the floorplan targets after placement, the
# clock tree and routing, since the area left for repair is small
C0_SLICE_STAGES := place:3_place cts:4_cts route:5_route final:6_final

define c0_floorplan_check
$(SLICE_C0_DIR)/reports/floorplan_$(1).ok: $(SLICE_C0_DIR)/$(2).def scripts/check_floorplan
	@rm -f $$@
	@$(PYTHON) scripts/check_floorplan --level slice --stage $(1) --def $$< | tee $$(@D)/floorplan_$(1).txt
	@grep -q " 0 failed" $$(@D)/floorplan_$(1).txt && touch $$@
endef
$(foreach stage,$(C0_SLICE_STAGES),$(eval $(call c0_floorplan_check,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

.PHONY: equiv-slice-c0 check-slice-c0 checks-slice-c0
equiv-slice-c0:  $(call equivalence_pass,bpa_slice_c0)
check-slice-c0:  $(SLICE_C0_DIR)/reports/check_place.ok
checks-slice-c0: $(SLICE_C0_DIR)/scan_shift/pass $(SLICE_C0_DIR)/reports/slvt_share.ok \
    $(foreach stage,place cts route final,$(SLICE_C0_DIR)/reports/floorplan_$(stage).ok)

# ----------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------

$(TOP_C0_DIR)/%: THREADS = $(TOP_THREADS)
$(TOP_C0_DIR)/%: export DESIGN_TOP = bpa_top
$(TOP_C0_DIR)/%: export REVISION_SETTINGS = flow/c0/top.tcl
$(TOP_C0_DIR)/%: export SLICE_BUILD_DIR = $(SLICE_C0_DIR)
$(TOP_C0_DIR)/%: export SLICE_VIEW_DIR = $(SLICE_C0_DIR)
$(TOP_C0_DIR)/%: export TOP_SDC = constraints/bpa_top_c0/flow.sdc
$(TOP_C0_DIR)/%: export VIEWS_SDC = constraints/bpa_top_c0/views.sdc

TOP_C0_SLICE_LEF := $(TOP_C0_DIR)/bpa_slice_top.lef

$(TOP_C0_SLICE_LEF): $(SLICE_C0_DIR)/bpa_slice.lef scripts/clip_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clip_abstract.py $< $@

TOP_C0_INPUTS := $(C0_TOP_SETTINGS) $(wildcard constraints/bpa_top/*.sdc) constraints/sram/bpa_top.sdc

$(eval $(call layout_stage,bpa_top_c0,1_floorplan,flow/top/1_floorplan.tcl,$(TOP_C0_DIR)/synth.v,$(TOP_C0_INPUTS) $(TOP_C0_SLICE_LEF)))
$(TOP_C0_DIR)/1_floorplan.sum: $(TOP_C0_SLICE_LEF)
$(eval $(call layout_stage,bpa_top_c0,2_pdn,flow/top/2_pdn.tcl,$(TOP_C0_DIR)/1_floorplan.odb,$(TOP_C0_INPUTS)))
$(eval $(call layout_stage,bpa_top_c0,3_place,flow/top/3_place.tcl,$(TOP_C0_DIR)/2_pdn.odb,$(TOP_C0_INPUTS) $(SLICE_C0_LIBS)))
$(TOP_C0_DIR)/3_place.sum: $(SLICE_C0_LIBS)
$(eval $(call layout_stage,bpa_top_c0,4_cts,flow/top/4_cts.tcl,$(TOP_C0_DIR)/3_place.odb,$(TOP_C0_INPUTS) $(SLICE_C0_LIBS)))
$(eval $(call layout_stage,bpa_top_c0,5_route,flow/top/5_route.tcl,$(TOP_C0_DIR)/4_cts.odb,$(TOP_C0_INPUTS) $(SLICE_C0_LIBS)))
$(eval $(call layout_stage,bpa_top_c0,6_final,flow/top/6_final.tcl,$(TOP_C0_DIR)/5_route.odb,$(TOP_C0_INPUTS) $(SLICE_C0_LIBS)))

$(TOP_C0_DIR)/3_place.v $(TOP_C0_DIR)/3_place.spef: $(TOP_C0_DIR)/3_place.odb ;
$(TOP_C0_DIR)/4_cts.v $(TOP_C0_DIR)/4_cts.spef: $(TOP_C0_DIR)/4_cts.odb ;
$(TOP_C0_DIR)/6_final.v $(TOP_C0_DIR)/6_final.spef $(TOP_C0_DIR)/6_final.sdc: $(TOP_C0_DIR)/6_final.odb ;

.PHONY: synth-top-c0 floorplan-top-c0 place-top-c0 cts-top-c0 route-top-c0 final-top-c0
synth-top-c0:     $(TOP_C0_DIR)/synth.v
floorplan-top-c0: $(TOP_C0_DIR)/1_floorplan.odb
place-top-c0:     $(TOP_C0_DIR)/3_place.odb
cts-top-c0:       $(TOP_C0_DIR)/4_cts.odb
route-top-c0:     $(TOP_C0_DIR)/5_route.odb
final-top-c0:     $(TOP_C0_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Top hold ECO for flat timing
# ----------------------------------------------------------------------

# Flat timing of the routed top with its four slices lists the top's ends
# under 3 ps of hold in each mode, and the ECO stage puts a delay cell
# ahead of each on the routed database. The present layout has no such
# end and the stage changes nothing, so it stands outside the build (make
# eco-top-c0), and the views come from 6_final.
FLAT_C0_START := $(TOP_C0_DIR)/flat_start
C0_HOLD_MISSES := $(foreach mode,func shift capture,$(FLAT_C0_START)/flat_$(mode).misses)

$(eval $(call flat_hold_misses,$(FLAT_C0_START),$(TOP_C0_DIR)/6_final,$(SLICE_C0_DIR),$(SLICE_C0_LIBS), \
    TOP_CONSTRAINTS=constraints/bpa_top_c0 SLICE_CONSTRAINTS=constraints/bpa_slice_c0))

$(TOP_C0_DIR)/7_eco.%: export HOLD_MISSES = $(C0_HOLD_MISSES)
$(eval $(call layout_stage,bpa_top_c0,7_eco,flow/eco/top_hold.tcl,$(TOP_C0_DIR)/6_final.odb,$(TOP_C0_INPUTS) \
    flow/eco/changes.tcl $(SLICE_C0_LIBS) $(TOP_C0_DIR)/6_final.spef $(C0_HOLD_MISSES)))
$(TOP_C0_DIR)/7_eco.sum: $(C0_HOLD_MISSES) $(TOP_C0_DIR)/6_final.spef
$(TOP_C0_DIR)/7_eco.v $(TOP_C0_DIR)/7_eco.spef $(TOP_C0_DIR)/7_eco.sdc $(TOP_C0_DIR)/7_eco_start_logic.v \
    $(TOP_C0_DIR)/7_eco_logic.v: $(TOP_C0_DIR)/7_eco.odb ;

# The ECO's netlist against the routed one as it read it, both without
# taps and fill, with the slices as boxes and both clocks
$(eval $(call netlist_equivalence,$(TOP_C0_DIR)/equiv_eco,$(TOP_C0_DIR)/7_eco_start_logic.v,$(TOP_C0_DIR)/7_eco_logic.v,bpa_top,$(SLICE_C0_DIR)/bpa_slice_slow.lib,clk scan_clk))

.PHONY: eco-top-c0 equiv-eco-top-c0
eco-top-c0:       $(TOP_C0_DIR)/7_eco.odb
equiv-eco-top-c0: $(TOP_C0_DIR)/equiv_eco/pass

# ----------------------------------------------------------------------
# Top GDS and views
# ----------------------------------------------------------------------

$(TOP_C0_DIR)/6_final.gds: $(TOP_C0_DIR)/6_final.def $(SLICE_C0_DIR)/6_final.gds $(TOP_C0_SLICE_LEF) flow/common/merge_gds.py
	@echo "GDS of bpa_top_c0"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    --lef $(TOP_C0_SLICE_LEF) --gds $(SLICE_C0_DIR)/6_final.gds \
	    > $(TOP_C0_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_C0_DIR)/logs/gds.log; rm -f $@; exit 1; }

TOP_C0_VIEW_INPUTS := $(TOP_C0_DIR)/6_final.odb $(TOP_C0_DIR)/6_final.spef flow/top/views.tcl $(C0_TOP_SETTINGS) \
    $(FLOW_COMMON) $(SLICE_C0_LIBS) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_top/*.sdc constraints/bpa_top_c0/*.sdc)) constraints/sram/bpa_top.sdc

$(TOP_C0_DIR)/bpa_top_bloated.lef: $(TOP_C0_VIEW_INPUTS)
	@echo "abstract of bpa_top_c0"
	@VIEW=abstract $(call layout_script,bpa_top_c0,flow/top/views.tcl,$(TOP_C0_DIR)/6_final.odb,$(TOP_C0_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(TOP_C0_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(TOP_C0_DIR)/bpa_top.lef: $(TOP_C0_DIR)/bpa_top_bloated.lef $(TOP_C0_DIR)/6_final.def scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@ $(TOP_C0_DIR)/6_final.def

$(TOP_C0_DIR)/bpa_top_%.lib: $(TOP_C0_VIEW_INPUTS)
	@echo "$* timing view of bpa_top_c0"
	@VIEW=$* $(call layout_script,bpa_top_c0,flow/top/views.tcl,$(TOP_C0_DIR)/6_final.odb,$(TOP_C0_DIR)/logs/view_$*.log) \
	 || { tail -20 $(TOP_C0_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

TOP_C0_VIEWS := $(TOP_C0_DIR)/bpa_top.lef $(foreach corner,slow typical fast,$(TOP_C0_DIR)/bpa_top_$(corner).lib) \
    $(TOP_C0_DIR)/6_final.gds $(TOP_C0_DIR)/6_final.def $(TOP_C0_DIR)/6_final.v $(TOP_C0_DIR)/6_final.spef \
    $(TOP_C0_DIR)/6_final.sdc

# Picture of the routed C0 top, as doc/img/bpa_top_c0.png holds it
$(TOP_C0_DIR)/bpa_top.png: $(TOP_C0_DIR)/6_final.def flow/top/picture.tcl $(TOP_C0_SLICE_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SLICE_LEF=$(TOP_C0_SLICE_LEF) \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_C0_DIR)/logs/picture.log 2>&1

.PHONY: gds-top-c0 views-top-c0 views-c0 picture-top-c0
picture-top-c0: $(TOP_C0_DIR)/bpa_top.png
gds-top-c0:   $(TOP_C0_DIR)/6_final.gds
views-top-c0: $(TOP_C0_VIEWS)
views-c0:     views-slice-c0 views-top-c0

# ----------------------------------------------------------------------
# C0 flat timing
# ----------------------------------------------------------------------

# The C0 top with its four C0 slices, from the routed netlists,
# parasitics, slice views and C0 constraints. Setup and hold are judged
# at zero.
FLAT_C0_DIR    := $(TOP_C0_DIR)/flat_timing
FLAT_C0_TABLES := $(foreach view,flat top slice,$(foreach mode,func shift capture,$(FLAT_C0_DIR)/$(view)_$(mode).tsv))

$(FLAT_C0_DIR)/%.tsv: $(TOP_C0_DIR)/6_final.v $(TOP_C0_DIR)/6_final.spef $(SLICE_C0_DIR)/6_final.v \
    $(SLICE_C0_DIR)/6_final_slow.spef $(SLICE_C0_DIR)/6_final_fast.spef $(SLICE_C0_LIBS) \
    scripts/flat_timing.tcl $(wildcard constraints/*/*.sdc)
	@mkdir -p $(FLAT_C0_DIR)
	@echo "flat timing $* of C0"
	@VIEW=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_C0_DIR) \
	 TOP_NETLIST=$(TOP_C0_DIR)/6_final.v TOP_SPEF=$(TOP_C0_DIR)/6_final.spef \
	 SLICE_NETLIST=$(SLICE_C0_DIR)/6_final.v \
	 SLICE_SPEF='$(SLICE_C0_DIR)/6_final_slow.spef $(SLICE_C0_DIR)/6_final_fast.spef' \
	 SLICE_VIEW_DIR=$(SLICE_C0_DIR) TOP_CONSTRAINTS=constraints/bpa_top_c0 \
	 SLICE_CONSTRAINTS=constraints/bpa_slice_c0 PROPAGATED=1 THREADS=$(THREADS) \
	 $(call layout_tcl,scripts/flat_timing.tcl) > $(FLAT_C0_DIR)/$*.log 2>&1 \
	 || { tail -20 $(FLAT_C0_DIR)/$*.log; exit 1; }

.PHONY: flat-timing-c0
flat-timing-c0: $(FLAT_C0_TABLES)
	$(PYTHON) scripts/flat_timing.py $(FLAT_C0_DIR) --setup-limit 0 --hold

# ----------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------

$(TOP_C0_DIR)/spares.txt: $(TOP_C0_DIR)/3_place.odb ;
$(eval $(call scan_shift,bpa_top_c0,$(TOP_C0_DIR)/6_final.v,$(SLICE_C0_DIR)/6_final.v, \
    $(TOP_C0_DIR)/spares.txt $(SLICE_C0_DIR)/spares.txt))

$(TOP_C0_DIR)/reports/slvt_share.ok: $(TOP_C0_DIR)/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(@D)/slvt_share.txt
	@grep -q "^PASS" $(@D)/slvt_share.txt && touch $@

$(TOP_C0_DIR)/reports/floorplan_final.ok: $(TOP_C0_DIR)/6_final.def $(TOP_C0_SLICE_LEF) scripts/check_floorplan
	@rm -f $@
	@$(PYTHON) scripts/check_floorplan --level top --def $< --slice-lef $(TOP_C0_SLICE_LEF) \
	    | tee $(@D)/floorplan_final.txt
	@grep -q " 0 failed" $(@D)/floorplan_final.txt && touch $@

.PHONY: checks-top-c0
checks-top-c0: $(TOP_C0_DIR)/scan_shift/pass $(TOP_C0_DIR)/reports/slvt_share.ok $(TOP_C0_DIR)/reports/floorplan_final.ok

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

# The C0 copies at C0's clock
.PHONY: xcheck-c0
xcheck-c0: c0-sources
	$(MAKE) --no-print-directory xcheck $(C0_BENCH_ARGS)

# ----------------------------------------------------------------------
# Clock pessimism against B0
# ----------------------------------------------------------------------

# The reconvergence credit of the worst flat setup and hold paths in
# functional mode, from each revision's routed netlists and parasitics
CLOCK_PESSIMISM_DIR := $(TOP_C0_DIR)/clock_pessimism

# $(call clock_pessimism_table,REVISION,TOP_DIR,SLICE_DIR,TOP_CONSTRAINTS,TOP_STAGE)
define clock_pessimism_table
$(CLOCK_PESSIMISM_DIR)/$(1).tsv: $(2)/$(5).v $(2)/$(5).spef $(3)/6_final.v \
    $(3)/6_final_slow.spef $(3)/6_final_fast.spef scripts/clock_pessimism.tcl $(wildcard constraints/*/*.sdc)
	@mkdir -p $(CLOCK_PESSIMISM_DIR)
	@echo "clock pessimism of $(1)"
	@REVISION=$(1) OUT_DIR=$(CLOCK_PESSIMISM_DIR) TOP_NETLIST=$(2)/$(5).v TOP_SPEF=$(2)/$(5).spef \
	 SLICE_NETLIST=$(3)/6_final.v SLICE_SPEF='$(3)/6_final_slow.spef $(3)/6_final_fast.spef' \
	 TOP_CONSTRAINTS=$(4) THREADS=$$(THREADS) \
	 $$(call layout_tcl,scripts/clock_pessimism.tcl) > $(CLOCK_PESSIMISM_DIR)/$(1).log 2>&1 \
	 || { tail -20 $(CLOCK_PESSIMISM_DIR)/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call clock_pessimism_table,b0,$(TOP_B0_DIR),$(SLICE_B0_DIR),constraints/bpa_top_b0,6_final))
$(eval $(call clock_pessimism_table,c0,$(TOP_C0_DIR),$(SLICE_C0_DIR),constraints/bpa_top_c0,6_final))

.PHONY: clock-pessimism-c0
clock-pessimism-c0: $(CLOCK_PESSIMISM_DIR)/b0.tsv $(CLOCK_PESSIMISM_DIR)/c0.tsv scripts/clock_pessimism.py
	$(PYTHON) scripts/clock_pessimism.py $(CLOCK_PESSIMISM_DIR)/b0.tsv $(CLOCK_PESSIMISM_DIR)/c0.tsv
