# ----------------------------------------------------------------------
# b1.mk
# Revision B1 by metal-only ECO on the routed B0 databases
# ----------------------------------------------------------------------

SLICE_B1_DIR := $(BUILD)/bpa_slice_b1
TOP_B1_DIR   := $(BUILD)/bpa_top_b1

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The reference of each level's B1 netlist, and the source of its patch.
# Synthesis takes the B0 clock.
bpa_slice_b1_TOP         = bpa_slice
bpa_slice_b1_DESIGN_JSON = $(B1_DIR)/bpa_slice.json
bpa_slice_b1_SDC         = constraints/bpa_slice_b0/flow.sdc
bpa_slice_b1_BLACKBOXES  =

bpa_top_b1_TOP           = bpa_top
bpa_top_b1_DESIGN_JSON   = $(B1_DIR)/bpa_top.json
bpa_top_b1_SDC           = constraints/bpa_top_b0/flow.sdc
bpa_top_b1_BLACKBOXES    = bpa_slice

$(SLICE_B1_DIR)/rtl.f $(TOP_B1_DIR)/rtl.f: $(B1_SRC)/applied

.PHONY: synth-slice-b1 synth-top-b1
synth-slice-b1: $(SLICE_B1_DIR)/synth.v
synth-top-b1:   $(TOP_B1_DIR)/synth.v

# ----------------------------------------------------------------------
# Slice patch and metal ECO
# ----------------------------------------------------------------------

# The patch is derived from the B0 netlist and the synthesis of the
# patched RTL, and mapped onto the B0 spare cells. It runs on four
# threads, as the B0 round does.
$(SLICE_B1_DIR)/%: THREADS = $(ECO_THREADS)

PATCH_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [cell_libraries slow]' | tclsh)

# $(call b1_patch,LEVEL,START_DIR,SPEC)
define b1_patch
$(BUILD)/$(1)/patch.tcl: $(2)/6_final.v $(2)/6_final.def $(2)/6_final_spares.txt $(BUILD)/$(1)/synth.v \
    $(3) scripts/eco_patch.py
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "patch of $(1)"
	@$(PYTHON) scripts/eco_patch.py --start $(2)/6_final.v --reference $(BUILD)/$(1)/synth.v --spec $(3) \
	    --liberty $(PATCH_LIBS) --spares $(2)/6_final_spares.txt --def $(2)/6_final.def \
	    --out $(BUILD)/$(1)/patch.json --tcl $$@.new > $(BUILD)/$(1)/logs/patch.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/logs/patch.log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@tail -1 $(BUILD)/$(1)/logs/patch.log
endef

$(eval $(call b1_patch,bpa_slice_b1,$(SLICE_B0_DIR),eco/b1/slice.eco))

SLICE_B1_INPUTS := $(SLICE_B1_DIR)/patch.tcl flow/eco/metal_patch.tcl flow/eco/changes.tcl flow/slice/settings.tcl \
    $(wildcard constraints/bpa_slice_b0/*.sdc) constraints/sram/bpa_slice.sdc $(SLICE_B0_DIR)/6_final_slow.spef $(SLICE_B0_DIR)/6_final_fast.spef \
    $(SLICE_B0_DIR)/6_final_spares.txt

$(SLICE_B1_DIR)/6_final.odb: export PATCH_TCL  = $(SLICE_B1_DIR)/patch.tcl
$(SLICE_B1_DIR)/6_final.odb: export SPARE_LIST = $(SLICE_B0_DIR)/6_final_spares.txt
$(eval $(call layout_stage,bpa_slice_b1,6_final,flow/eco/slice_b1.tcl,$(SLICE_B0_DIR)/6_final.odb,$(SLICE_B1_INPUTS)))
$(SLICE_B1_DIR)/6_final.sum: $(SLICE_B1_DIR)/patch.tcl

$(SLICE_B1_DIR)/6_final.v $(SLICE_B1_DIR)/6_final.sdc $(SLICE_B1_DIR)/6_final_spares.txt: $(SLICE_B1_DIR)/6_final.odb ;
$(SLICE_B1_DIR)/reports/6_final.changes.rpt $(SLICE_B1_DIR)/reports/6_final.patch.rpt: $(SLICE_B1_DIR)/6_final.odb ;
$(SLICE_B1_DIR)/6_final_slow.spef $(SLICE_B1_DIR)/6_final_typical.spef $(SLICE_B1_DIR)/6_final_fast.spef: $(SLICE_B1_DIR)/6_final.odb ;

# B1 may change no instance, so its change report must pass at 0%.
$(BUILD)/%_b1/reports/changes.ok: $(BUILD)/%_b1/reports/6_final.changes.rpt
	@rm -f $@
	@tail -1 $<
	@tail -1 $< | grep -q "^PASS" && touch $@

.PHONY: patch-slice-b1 final-slice-b1
patch-slice-b1: $(SLICE_B1_DIR)/patch.tcl
final-slice-b1: $(SLICE_B1_DIR)/6_final.odb $(SLICE_B1_DIR)/reports/changes.ok

# ----------------------------------------------------------------------
# Slice B1 equivalence, GDS and views
# ----------------------------------------------------------------------

# The routed netlist against the synthesis of the patched RTL, register
# by register. The spare flop that holds a new register goes by the
# register's name in the copy that the proof reads.
$(SLICE_B1_DIR)/6_final_named.v: $(SLICE_B1_DIR)/6_final.v $(SLICE_B1_DIR)/patch.json eco/b1_names.py
	$(PYTHON) eco/b1_names.py --patch $(SLICE_B1_DIR)/patch.json --netlist $< --out $@

$(eval $(call patched_equivalence,$(SLICE_B1_DIR)/equiv,$(SLICE_B1_DIR)/synth.v,$(SLICE_B1_DIR)/6_final_named.v,bpa_slice))

$(SLICE_B1_DIR)/6_final.gds: $(SLICE_B1_DIR)/6_final.def $(SLICE_B1_DIR)/reports/changes.ok \
    flow/common/merge_gds.py flow/common/platform.tcl
	@echo "GDS of bpa_slice_b1"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    > $(SLICE_B1_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_B1_DIR)/logs/gds.log; rm -f $@; exit 1; }

SLICE_B1_VIEW_INPUTS := $(SLICE_B1_DIR)/6_final.odb $(SLICE_B1_DIR)/reports/changes.ok flow/slice/views.tcl $(FLOW_COMMON) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_slice/*.sdc constraints/bpa_slice_b0/*.sdc constraints/bpa_slice_b1/*.sdc)) \
    constraints/sram/bpa_slice.sdc

$(SLICE_B1_DIR)/bpa_slice_bloated.lef: $(SLICE_B1_VIEW_INPUTS)
	@echo "abstract of bpa_slice_b1"
	@VIEW=abstract STAGE_CORNERS=slow STAGE_SDC=constraints/bpa_slice_b1/views.sdc \
	 $(call layout_script,bpa_slice_b1,flow/slice/views.tcl,$(SLICE_B1_DIR)/6_final.odb,$(SLICE_B1_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(SLICE_B1_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(SLICE_B1_DIR)/bpa_slice.lef: $(SLICE_B1_DIR)/bpa_slice_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(SLICE_B1_DIR)/bpa_slice_%.lib: $(SLICE_B1_VIEW_INPUTS) $(SLICE_B1_DIR)/6_final_%.spef
	@echo "$* timing view of bpa_slice_b1"
	@VIEW=$* STAGE_CORNERS=$* STAGE_SDC=constraints/bpa_slice_b1/views.sdc \
	 $(call layout_script,bpa_slice_b1,flow/slice/views.tcl,$(SLICE_B1_DIR)/6_final.odb,$(SLICE_B1_DIR)/logs/view_$*.log) \
	 || { tail -20 $(SLICE_B1_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

SLICE_B1_VIEWS := $(SLICE_B1_DIR)/bpa_slice.lef \
    $(foreach corner,slow typical fast,$(SLICE_B1_DIR)/bpa_slice_$(corner).lib $(SLICE_B1_DIR)/6_final_$(corner).spef) \
    $(SLICE_B1_DIR)/6_final.gds $(SLICE_B1_DIR)/6_final.def $(SLICE_B1_DIR)/6_final.v $(SLICE_B1_DIR)/6_final.sdc

.PHONY: gds-slice-b1 views-slice-b1 equiv-slice-b1
gds-slice-b1:   $(SLICE_B1_DIR)/6_final.gds
equiv-slice-b1: $(SLICE_B1_DIR)/equiv/pass
views-slice-b1: $(SLICE_B1_VIEWS) $(SLICE_B1_DIR)/reports/changes.ok $(SLICE_B1_DIR)/equiv/pass

# ----------------------------------------------------------------------
# Top patch and metal ECO
# ----------------------------------------------------------------------

$(TOP_B1_DIR)/%: THREADS = $(ECO_THREADS)
SLICE_B1_LIBS := $(foreach corner,slow typical fast,$(SLICE_B1_DIR)/bpa_slice_$(corner).lib)

# The top's B1 netlist names the slice's ports only, so the patch reads
# the B0 top's netlist as it stands.
$(eval $(call b1_patch,bpa_top_b1,$(TOP_B0_DIR),eco/b1/top.eco))

# The B0 top database holds the slice's abstract, which B1 keeps. The B1
# slice's abstract, clipped as the top clips it, must equal it.
$(TOP_B1_DIR)/bpa_slice_top.lef: $(SLICE_B1_DIR)/bpa_slice.lef scripts/clip_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clip_abstract.py $< $@.new
	@cmp $@.new $(TOP_DIR)/bpa_slice_top.lef \
	 || { echo "the B1 slice's abstract differs from the one in the B0 top"; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

TOP_B1_INPUTS := $(TOP_B1_DIR)/patch.tcl flow/eco/metal_patch.tcl flow/eco/changes.tcl $(TOP_SETTINGS) \
    $(wildcard constraints/bpa_top_b0/*.sdc) constraints/sram/bpa_top.sdc $(TOP_B0_DIR)/6_final.spef $(TOP_B0_DIR)/6_final_spares.txt \
    $(SLICE_B1_LIBS) $(TOP_B1_DIR)/bpa_slice_top.lef

$(TOP_B1_DIR)/6_final.odb: export PATCH_TCL  = $(TOP_B1_DIR)/patch.tcl
$(TOP_B1_DIR)/6_final.odb: export SPARE_LIST = $(TOP_B0_DIR)/6_final_spares.txt
$(eval $(call layout_stage,bpa_top_b1,6_final,flow/eco/top_b1.tcl,$(TOP_B0_DIR)/6_final.odb,$(TOP_B1_INPUTS)))
$(TOP_B1_DIR)/6_final.sum: $(TOP_B1_DIR)/patch.tcl $(SLICE_B1_LIBS) $(TOP_B1_DIR)/bpa_slice_top.lef

$(TOP_B1_DIR)/6_final.v $(TOP_B1_DIR)/6_final.sdc $(TOP_B1_DIR)/6_final.spef $(TOP_B1_DIR)/6_final_logic.v: $(TOP_B1_DIR)/6_final.odb ;
$(TOP_B1_DIR)/6_final_spares.txt $(TOP_B1_DIR)/reports/6_final.changes.rpt $(TOP_B1_DIR)/reports/6_final.patch.rpt: $(TOP_B1_DIR)/6_final.odb ;

# The routed netlist against the synthesis of the patched RTL, without
# taps and fill, with the slices as boxes and both clocks
$(eval $(call patched_equivalence,$(TOP_B1_DIR)/equiv,$(TOP_B1_DIR)/synth.v,$(TOP_B1_DIR)/6_final_logic.v,bpa_top,$(SLICE_B1_DIR)/bpa_slice_slow.lib,clk scan_clk))

.PHONY: patch-top-b1 final-top-b1 equiv-top-b1
patch-top-b1: $(TOP_B1_DIR)/patch.tcl
final-top-b1: $(TOP_B1_DIR)/6_final.odb $(TOP_B1_DIR)/reports/changes.ok
equiv-top-b1: $(TOP_B1_DIR)/equiv/pass

# ----------------------------------------------------------------------
# Top B1 GDS and views
# ----------------------------------------------------------------------

$(TOP_B1_DIR)/6_final.gds: $(TOP_B1_DIR)/6_final.def $(TOP_B1_DIR)/reports/changes.ok $(SLICE_B1_DIR)/6_final.gds \
    $(TOP_B1_DIR)/bpa_slice_top.lef flow/common/merge_gds.py
	@echo "GDS of bpa_top_b1"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    --lef $(TOP_B1_DIR)/bpa_slice_top.lef --gds $(SLICE_B1_DIR)/6_final.gds \
	    > $(TOP_B1_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_B1_DIR)/logs/gds.log; rm -f $@; exit 1; }

TOP_B1_VIEW_INPUTS := $(TOP_B1_DIR)/6_final.odb $(TOP_B1_DIR)/reports/changes.ok flow/eco/top_b0_views.tcl \
    $(TOP_SETTINGS) $(FLOW_COMMON) $(SLICE_B1_LIBS) \
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_top/*.sdc constraints/bpa_top_b0/*.sdc)) constraints/sram/bpa_top.sdc

$(TOP_B1_DIR)/bpa_top_bloated.lef: $(TOP_B1_VIEW_INPUTS)
	@echo "abstract of bpa_top_b1"
	@VIEW=abstract REVISION=b1 $(call layout_script,bpa_top_b1,flow/eco/top_b0_views.tcl,$(TOP_B1_DIR)/6_final.odb,$(TOP_B1_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(TOP_B1_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(TOP_B1_DIR)/bpa_top.lef: $(TOP_B1_DIR)/bpa_top_bloated.lef scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(TOP_B1_DIR)/bpa_top_%.lib: $(TOP_B1_VIEW_INPUTS) $(TOP_B1_DIR)/6_final.spef
	@echo "$* timing view of bpa_top_b1"
	@VIEW=$* REVISION=b1 $(call layout_script,bpa_top_b1,flow/eco/top_b0_views.tcl,$(TOP_B1_DIR)/6_final.odb,$(TOP_B1_DIR)/logs/view_$*.log) \
	 || { tail -20 $(TOP_B1_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

TOP_B1_VIEWS := $(TOP_B1_DIR)/bpa_top.lef $(foreach corner,slow typical fast,$(TOP_B1_DIR)/bpa_top_$(corner).lib) \
    $(TOP_B1_DIR)/6_final.gds $(TOP_B1_DIR)/6_final.def $(TOP_B1_DIR)/6_final.v $(TOP_B1_DIR)/6_final.spef \
    $(TOP_B1_DIR)/6_final.sdc

.PHONY: gds-top-b1 views-top-b1
gds-top-b1:   $(TOP_B1_DIR)/6_final.gds
views-top-b1: $(TOP_B1_VIEWS) $(TOP_B1_DIR)/reports/changes.ok $(TOP_B1_DIR)/equiv/pass

# ----------------------------------------------------------------------
# B1 flat timing
# ----------------------------------------------------------------------

# As the B0 flat timing, from the B1 netlists, parasitics and slice views
FLAT_B1_DIR    := $(TOP_B1_DIR)/flat_timing
FLAT_B1_TABLES := $(foreach view,flat top slice,$(foreach mode,func shift capture,$(FLAT_B1_DIR)/$(view)_$(mode).tsv))

$(FLAT_B1_DIR)/%.tsv: $(TOP_B1_DIR)/6_final.v $(TOP_B1_DIR)/6_final.spef $(SLICE_B1_DIR)/6_final.v \
    $(SLICE_B1_DIR)/6_final_slow.spef $(SLICE_B1_DIR)/6_final_fast.spef $(SLICE_B1_LIBS) \
    scripts/flat_timing.tcl $(wildcard constraints/*/*.sdc)
	@mkdir -p $(FLAT_B1_DIR)
	@echo "flat timing $* of B1"
	@VIEW=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_B1_DIR) \
	 TOP_NETLIST=$(TOP_B1_DIR)/6_final.v TOP_SPEF=$(TOP_B1_DIR)/6_final.spef \
	 SLICE_NETLIST=$(SLICE_B1_DIR)/6_final.v \
	 SLICE_SPEF='$(SLICE_B1_DIR)/6_final_slow.spef $(SLICE_B1_DIR)/6_final_fast.spef' \
	 SLICE_VIEW_DIR=$(SLICE_B1_DIR) TOP_CONSTRAINTS=constraints/bpa_top_b1 \
	 SLICE_CONSTRAINTS=constraints/bpa_slice_b1 PROPAGATED=1 THREADS=$(THREADS) \
	 $(call layout_tcl,scripts/flat_timing.tcl) > $(FLAT_B1_DIR)/$*.log 2>&1 \
	 || { tail -20 $(FLAT_B1_DIR)/$*.log; exit 1; }

.PHONY: flat-timing-b1
flat-timing-b1: $(FLAT_B1_TABLES)
	$(PYTHON) scripts/flat_timing.py $(FLAT_B1_DIR) --setup-limit 0 --hold

# ----------------------------------------------------------------------
# Project checks of the B1 databases
# ----------------------------------------------------------------------

# The spare flop that B1 uses is on a chain, so the lists of spares left
# name it no more.
$(eval $(call scan_shift,bpa_slice_b1,$(SLICE_B1_DIR)/6_final.v,,$(SLICE_B1_DIR)/6_final_spares.txt))
$(eval $(call scan_shift,bpa_top_b1,$(TOP_B1_DIR)/6_final.v,$(SLICE_B1_DIR)/6_final.v, \
    $(TOP_B1_DIR)/6_final_spares.txt $(SLICE_B1_DIR)/6_final_spares.txt))

$(BUILD)/%_b1/reports/slvt_share.ok: $(BUILD)/%_b1/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(@D)/slvt_share.txt
	@grep -q "^PASS" $(@D)/slvt_share.txt && touch $@

.PHONY: checks-slice-b1 checks-top-b1
checks-slice-b1: $(SLICE_B1_DIR)/scan_shift/pass $(SLICE_B1_DIR)/reports/slvt_share.ok \
    $(SLICE_B1_DIR)/reports/floorplan_final.ok
checks-top-b1:   $(TOP_B1_DIR)/scan_shift/pass $(TOP_B1_DIR)/reports/slvt_share.ok

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The B1 slice with its spare cells, those that B1 connects apart
$(SLICE_B1_DIR)/bpa_slice.png: $(SLICE_B1_DIR)/6_final.def flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SPARES=1 \
	    openroad -no_init -exit flow/slice/picture.tcl > $(SLICE_B1_DIR)/logs/picture.log 2>&1

.PHONY: picture-slice-b1
picture-slice-b1: $(SLICE_B1_DIR)/bpa_slice.png
