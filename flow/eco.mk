# ----------------------------------------------------------------------
# eco.mk
# Revision B0 by timing ECO on the routed A0 databases
# ----------------------------------------------------------------------

SLICE_B0_DIR := $(BUILD)/bpa_slice_b0

# The ECO runs on four threads.
ECO_THREADS ?= 4
$(SLICE_B0_DIR)/%: THREADS = $(ECO_THREADS)

# ----------------------------------------------------------------------
# Slice ECO
# ----------------------------------------------------------------------

# The level bpa_slice_b0 takes its constraints from constraints/bpa_slice_b0,
# which sources the unchanged A0 files, and starts from the routed A0
# database with its parasitics. Nothing of A0 is written.
SLICE_B0_INPUTS := flow/eco/changes.tcl flow/eco/spares.tcl flow/slice/settings.tcl $(wildcard constraints/bpa_slice/*.sdc) \
    constraints/sram/bpa_slice.sdc \
    $(SLICE_DIR)/6_final_slow.spef $(SLICE_DIR)/6_final_fast.spef

$(eval $(call layout_stage,bpa_slice_b0,6_final,flow/eco/slice_b0.tcl,$(SLICE_DIR)/6_final.odb,$(SLICE_B0_INPUTS)))

$(SLICE_B0_DIR)/6_final.v $(SLICE_B0_DIR)/6_final.sdc $(SLICE_B0_DIR)/reports/6_final.changes.rpt \
    $(SLICE_B0_DIR)/6_final_spares.txt: $(SLICE_B0_DIR)/6_final.odb ;
$(SLICE_B0_DIR)/6_final_slow.spef $(SLICE_B0_DIR)/6_final_typical.spef $(SLICE_B0_DIR)/6_final_fast.spef: $(SLICE_B0_DIR)/6_final.odb ;

# An ECO may add or move at most 4% of the instances, and its change
# report ends with the verdict.
$(BUILD)/%_b0/reports/changes.ok: $(BUILD)/%_b0/reports/6_final.changes.rpt
	@rm -f $@
	@tail -1 $<
	@tail -1 $< | grep -q "^PASS" && touch $@

# The routed netlist against the A0 one, register by register
$(eval $(call netlist_equivalence,$(SLICE_B0_DIR)/equiv,$(SLICE_DIR)/6_final.v,$(SLICE_B0_DIR)/6_final.v,bpa_slice))

.PHONY: final-slice-b0 equiv-slice-b0
final-slice-b0: $(SLICE_B0_DIR)/6_final.odb $(SLICE_B0_DIR)/reports/changes.ok
equiv-slice-b0: $(SLICE_B0_DIR)/equiv/pass

# ----------------------------------------------------------------------
# Slice B0 GDS and views
# ----------------------------------------------------------------------

$(SLICE_B0_DIR)/6_final.gds: $(SLICE_B0_DIR)/6_final.def $(SLICE_B0_DIR)/reports/changes.ok \
    flow/common/merge_gds.py flow/common/platform.tcl
	@echo "GDS of bpa_slice_b0"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    > $(SLICE_B0_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_B0_DIR)/logs/gds.log; rm -f $@; exit 1; }

# As the A0 views, by the same script, from the B0 database and clock
SLICE_B0_VIEW_INPUTS := $(SLICE_B0_DIR)/6_final.odb $(SLICE_B0_DIR)/reports/changes.ok flow/slice/views.tcl $(FLOW_COMMON) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_slice/*.sdc constraints/bpa_slice_b0/*.sdc)) constraints/sram/bpa_slice.sdc

$(SLICE_B0_DIR)/bpa_slice_bloated.lef: $(SLICE_B0_VIEW_INPUTS)
	@echo "abstract of bpa_slice_b0"
	@VIEW=abstract STAGE_CORNERS=slow STAGE_SDC=constraints/bpa_slice_b0/views.sdc \
	 $(call layout_script,bpa_slice_b0,flow/slice/views.tcl,$(SLICE_B0_DIR)/6_final.odb,$(SLICE_B0_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(SLICE_B0_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(SLICE_B0_DIR)/bpa_slice.lef: $(SLICE_B0_DIR)/bpa_slice_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(SLICE_B0_DIR)/bpa_slice_%.lib: $(SLICE_B0_VIEW_INPUTS) $(SLICE_B0_DIR)/6_final_%.spef
	@echo "$* timing view of bpa_slice_b0"
	@VIEW=$* STAGE_CORNERS=$* STAGE_SDC=constraints/bpa_slice_b0/views.sdc \
	 $(call layout_script,bpa_slice_b0,flow/slice/views.tcl,$(SLICE_B0_DIR)/6_final.odb,$(SLICE_B0_DIR)/logs/view_$*.log) \
	 || { tail -20 $(SLICE_B0_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

SLICE_B0_VIEWS := $(SLICE_B0_DIR)/bpa_slice.lef \
    $(foreach corner,slow typical fast,$(SLICE_B0_DIR)/bpa_slice_$(corner).lib $(SLICE_B0_DIR)/6_final_$(corner).spef) \
    $(SLICE_B0_DIR)/6_final.gds $(SLICE_B0_DIR)/6_final.def $(SLICE_B0_DIR)/6_final.v $(SLICE_B0_DIR)/6_final.sdc

.PHONY: gds-slice-b0 views-slice-b0
gds-slice-b0:   $(SLICE_B0_DIR)/6_final.gds
views-slice-b0: $(SLICE_B0_VIEWS) $(SLICE_B0_DIR)/reports/changes.ok $(SLICE_B0_DIR)/equiv/pass

# ----------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------

TOP_B0_DIR := $(BUILD)/bpa_top_b0
$(TOP_B0_DIR)/%: THREADS = $(ECO_THREADS)

SLICE_B0_LIBS := $(foreach corner,slow typical fast,$(SLICE_B0_DIR)/bpa_slice_$(corner).lib)

# The A0 top database holds the slice's abstract, which the ECO keeps. The
# B0 slice's abstract, clipped as the top clips it, must therefore equal
# the one that the A0 top read. The A0 file is read here and not made a
# prerequisite, so that nothing of A0 is built again.
$(TOP_B0_DIR)/bpa_slice_top.lef: $(SLICE_B0_DIR)/bpa_slice.lef scripts/clip_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clip_abstract.py $< $@.new
	@cmp $@.new $(TOP_DIR)/bpa_slice_top.lef \
	 || { echo "the B0 slice's abstract differs from the one in the A0 top"; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# The level bpa_top_b0 takes its constraints from constraints/bpa_top_b0
# and the slice's B0 timing views, and starts from the routed A0 top with
# its parasitics.
TOP_B0_INPUTS := flow/eco/changes.tcl flow/eco/spares.tcl $(TOP_SETTINGS) $(wildcard constraints/bpa_top/*.sdc) \
    constraints/sram/bpa_top.sdc \
    $(TOP_DIR)/6_final.spef $(SLICE_B0_LIBS) $(TOP_B0_DIR)/bpa_slice_top.lef

$(eval $(call layout_stage,bpa_top_b0,6_final,flow/eco/top_b0.tcl,$(TOP_DIR)/6_final.odb,$(TOP_B0_INPUTS)))
$(TOP_B0_DIR)/6_final.sum: $(SLICE_B0_LIBS) $(TOP_B0_DIR)/bpa_slice_top.lef

$(TOP_B0_DIR)/6_final.v $(TOP_B0_DIR)/6_final.sdc $(TOP_B0_DIR)/6_final.spef: $(TOP_B0_DIR)/6_final.odb ;
$(TOP_B0_DIR)/6_start_logic.v $(TOP_B0_DIR)/6_final_logic.v $(TOP_B0_DIR)/reports/6_final.changes.rpt \
    $(TOP_B0_DIR)/6_final_spares.txt: $(TOP_B0_DIR)/6_final.odb ;

# The routed netlist against the A0 one as the ECO read it, both without
# taps and fill, with the slices as boxes and both clocks
$(eval $(call netlist_equivalence,$(TOP_B0_DIR)/equiv,$(TOP_B0_DIR)/6_start_logic.v,$(TOP_B0_DIR)/6_final_logic.v,bpa_top,$(SLICE_B0_DIR)/bpa_slice_slow.lib,clk scan_clk))

.PHONY: final-top-b0 equiv-top-b0
final-top-b0: $(TOP_B0_DIR)/6_final.odb $(TOP_B0_DIR)/reports/changes.ok
equiv-top-b0: $(TOP_B0_DIR)/equiv/pass

# ----------------------------------------------------------------------
# Top B0 GDS and views
# ----------------------------------------------------------------------

$(TOP_B0_DIR)/6_final.gds: $(TOP_B0_DIR)/6_final.def $(TOP_B0_DIR)/reports/changes.ok $(SLICE_B0_DIR)/6_final.gds \
    $(TOP_B0_DIR)/bpa_slice_top.lef flow/common/merge_gds.py
	@echo "GDS of bpa_top_b0"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    --lef $(TOP_B0_DIR)/bpa_slice_top.lef --gds $(SLICE_B0_DIR)/6_final.gds \
	    > $(TOP_B0_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_B0_DIR)/logs/gds.log; rm -f $@; exit 1; }

TOP_B0_VIEW_INPUTS := $(TOP_B0_DIR)/6_final.odb $(TOP_B0_DIR)/reports/changes.ok flow/eco/top_b0_views.tcl \
    $(TOP_SETTINGS) $(FLOW_COMMON) $(SLICE_B0_LIBS) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_top/*.sdc constraints/bpa_top_b0/*.sdc)) constraints/sram/bpa_top.sdc

$(TOP_B0_DIR)/bpa_top_bloated.lef: $(TOP_B0_VIEW_INPUTS)
	@echo "abstract of bpa_top_b0"
	@VIEW=abstract $(call layout_script,bpa_top_b0,flow/eco/top_b0_views.tcl,$(TOP_B0_DIR)/6_final.odb,$(TOP_B0_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(TOP_B0_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(TOP_B0_DIR)/bpa_top.lef: $(TOP_B0_DIR)/bpa_top_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(TOP_B0_DIR)/bpa_top_%.lib: $(TOP_B0_VIEW_INPUTS) $(TOP_B0_DIR)/6_final.spef
	@echo "$* timing view of bpa_top_b0"
	@VIEW=$* $(call layout_script,bpa_top_b0,flow/eco/top_b0_views.tcl,$(TOP_B0_DIR)/6_final.odb,$(TOP_B0_DIR)/logs/view_$*.log) \
	 || { tail -20 $(TOP_B0_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

TOP_B0_VIEWS := $(TOP_B0_DIR)/bpa_top.lef $(foreach corner,slow typical fast,$(TOP_B0_DIR)/bpa_top_$(corner).lib) \
    $(TOP_B0_DIR)/6_final.gds $(TOP_B0_DIR)/6_final.def $(TOP_B0_DIR)/6_final.v $(TOP_B0_DIR)/6_final.spef \
    $(TOP_B0_DIR)/6_final.sdc

.PHONY: gds-top-b0 views-top-b0
gds-top-b0:   $(TOP_B0_DIR)/6_final.gds
views-top-b0: $(TOP_B0_VIEWS) $(TOP_B0_DIR)/reports/changes.ok $(TOP_B0_DIR)/equiv/pass

# ----------------------------------------------------------------------
# B0 flat timing
# ----------------------------------------------------------------------

# As the A0 flat timing of the routed levels, from the B0 netlists,
# parasitics, slice views and constraints. Setup and hold are judged at
# zero.
FLAT_B0_DIR    := $(TOP_B0_DIR)/flat_timing
FLAT_B0_TABLES := $(foreach view,flat top slice,$(foreach mode,func shift capture,$(FLAT_B0_DIR)/$(view)_$(mode).tsv))

$(FLAT_B0_DIR)/%.tsv: $(TOP_B0_DIR)/6_final.v $(TOP_B0_DIR)/6_final.spef $(SLICE_B0_DIR)/6_final.v \
    $(SLICE_B0_DIR)/6_final_slow.spef $(SLICE_B0_DIR)/6_final_fast.spef $(SLICE_B0_LIBS) \
    scripts/flat_timing.tcl $(wildcard constraints/*/*.sdc)
	@mkdir -p $(FLAT_B0_DIR)
	@echo "flat timing $* of B0"
	@VIEW=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_B0_DIR) \
	 TOP_NETLIST=$(TOP_B0_DIR)/6_final.v TOP_SPEF=$(TOP_B0_DIR)/6_final.spef \
	 SLICE_NETLIST=$(SLICE_B0_DIR)/6_final.v \
	 SLICE_SPEF='$(SLICE_B0_DIR)/6_final_slow.spef $(SLICE_B0_DIR)/6_final_fast.spef' \
	 SLICE_VIEW_DIR=$(SLICE_B0_DIR) TOP_CONSTRAINTS=constraints/bpa_top_b0 \
	 SLICE_CONSTRAINTS=constraints/bpa_slice_b0 PROPAGATED=1 THREADS=$(THREADS) \
	 $(call layout_tcl,scripts/flat_timing.tcl) > $(FLAT_B0_DIR)/$*.log 2>&1 \
	 || { tail -20 $(FLAT_B0_DIR)/$*.log; exit 1; }

.PHONY: flat-timing-b0
flat-timing-b0: $(FLAT_B0_TABLES)
	$(PYTHON) scripts/flat_timing.py $(FLAT_B0_DIR) --setup-limit 0 --hold

# ----------------------------------------------------------------------
# Project checks of the B0 databases
# ----------------------------------------------------------------------

# As the A0 checks of the routed levels. The ECO may swap thresholds,
# resize cells and add buffers, so the SLVT share and the scan shift are
# measured again on each B0 layout and netlist. The spare flops that the
# ECO lists stay off the chains.
$(eval $(call scan_shift,bpa_slice_b0,$(SLICE_B0_DIR)/6_final.v,,$(SLICE_B0_DIR)/6_final_spares.txt))
$(eval $(call scan_shift,bpa_top_b0,$(TOP_B0_DIR)/6_final.v,$(SLICE_B0_DIR)/6_final.v, \
    $(TOP_B0_DIR)/6_final_spares.txt $(SLICE_B0_DIR)/6_final_spares.txt))

$(BUILD)/%_b0/reports/slvt_share.ok: $(BUILD)/%_b0/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(@D)/slvt_share.txt
	@grep -q "^PASS" $(@D)/slvt_share.txt && touch $@

# The floorplan targets, utilization among them, on the slice's ECO
# layouts (B0 and C0), whose spare cells count as cells
$(BUILD)/bpa_slice_%/reports/floorplan_final.ok: $(BUILD)/bpa_slice_%/6_final.def scripts/check_floorplan
	@rm -f $@
	@$(PYTHON) scripts/check_floorplan --level slice --stage final --def $< | tee $(@D)/floorplan_final.txt
	@grep -q " 0 failed" $(@D)/floorplan_final.txt && touch $@

.PHONY: checks-slice-b0 checks-top-b0
checks-slice-b0: $(SLICE_B0_DIR)/scan_shift/pass $(SLICE_B0_DIR)/reports/slvt_share.ok \
    $(SLICE_B0_DIR)/reports/floorplan_final.ok
checks-top-b0:   $(TOP_B0_DIR)/scan_shift/pass $(TOP_B0_DIR)/reports/slvt_share.ok
