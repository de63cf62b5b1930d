# ----------------------------------------------------------------------
# top.mk
# Top stages: slice abstract, floorplan, power grid, placement
# ----------------------------------------------------------------------

TOP_DIR := $(BUILD)/bpa_top

# The placer and router give the same result only at the same thread count
TOP_THREADS ?= 4
$(TOP_DIR)/%: THREADS = $(TOP_THREADS)

# The top reads the routed slice's own abstract and timing views, which
# make builds first. SLICE_VIEWS_FROM=early starts the top on an abstract
# and views of the placed slice (or of its netlist) instead.
SLICE_VIEWS_FROM    ?= final
SLICE_ABSTRACT_FROM := $(if $(wildcard $(SLICE_DIR)/3_place.odb),$(SLICE_DIR)/3_place.odb,$(SLICE_DIR)/synth.v)
SLICE_LEF_SOURCE    := $(if $(filter early,$(SLICE_VIEWS_FROM)),$(TOP_DIR)/bpa_slice.lef,$(SLICE_DIR)/bpa_slice.lef)
SLICE_LEF           := $(TOP_DIR)/bpa_slice_top.lef
SLICE_VIEW_DIR      := $(if $(filter early,$(SLICE_VIEWS_FROM)),$(TOP_DIR)/slice_views,$(SLICE_DIR))
SLICE_CORNERS       := slow typical fast
export SLICE_VIEW_DIR
SLICE_VIEWS         := $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEW_DIR)/bpa_slice_$(corner).lib)
TOP_SETTINGS        := flow/top/load.tcl flow/top/settings.tcl flow/top/outline.tcl

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

$(eval $(call layout_stage,bpa_top,slice_abstract,flow/top/slice_abstract.tcl,$(SLICE_ABSTRACT_FROM),$(TOP_SETTINGS)))
$(TOP_DIR)/bpa_slice.lef: $(TOP_DIR)/slice_abstract.odb ;

# The top reads the abstract with its obstructions clipped to the outline
$(SLICE_LEF): $(SLICE_LEF_SOURCE) scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@

$(eval $(call layout_stage,bpa_top,1_floorplan,flow/top/1_floorplan.tcl,$(TOP_DIR)/synth.v,$(TOP_SETTINGS) $(SLICE_LEF)))
$(TOP_DIR)/1_floorplan.sum: $(SLICE_LEF)
$(eval $(call layout_stage,bpa_top,2_pdn,flow/top/2_pdn.tcl,$(TOP_DIR)/1_floorplan.odb,$(TOP_SETTINGS)))
$(eval $(call layout_stage,bpa_top,3_place,flow/top/3_place.tcl,$(TOP_DIR)/2_pdn.odb,$(TOP_SETTINGS) $(SLICE_VIEWS)))
$(TOP_DIR)/3_place.sum: $(SLICE_VIEWS)
$(eval $(call layout_stage,bpa_top,4_cts,flow/top/4_cts.tcl,$(TOP_DIR)/3_place.odb,$(TOP_SETTINGS) $(SLICE_VIEWS)))
$(eval $(call layout_stage,bpa_top,5_route,flow/top/5_route.tcl,$(TOP_DIR)/4_cts.odb,$(TOP_SETTINGS) $(SLICE_VIEWS)))
$(eval $(call layout_stage,bpa_top,6_routed,flow/top/6_final.tcl,$(TOP_DIR)/5_route.odb,$(TOP_SETTINGS) $(SLICE_VIEWS)))
$(TOP_DIR)/3_place.v $(TOP_DIR)/3_place.spef: $(TOP_DIR)/3_place.odb ;
$(TOP_DIR)/4_cts.v $(TOP_DIR)/4_cts_slow.spef $(TOP_DIR)/4_cts_fast.spef: $(TOP_DIR)/4_cts.odb ;
$(TOP_DIR)/6_routed.v $(TOP_DIR)/6_routed.spef $(TOP_DIR)/6_routed.sdc: $(TOP_DIR)/6_routed.odb ;

# Flat timing of the routed top with its four routed slices lists the
# top's ends under 3 ps of hold in each mode. The port budgets count from
# the mean clock arrival of every register, the slices' ones among them,
# so input registers that meet hold in the top's own timing can miss it
# flat. The final stage puts a delay cell ahead of each listed end.
FLAT_ROUTED_DIR := $(TOP_DIR)/flat_routed
TOP_HOLD_MISSES := $(foreach mode,func shift capture,$(FLAT_ROUTED_DIR)/flat_$(mode).misses)

# $(call flat_hold_misses,OUT_DIR,TOP_ROOT,SLICE_DIR,INPUTS,SETTINGS) lists
# in OUT_DIR/flat_MODE.misses the ends of the routed top TOP_ROOT (.v and
# .spef) with its slices, under 3 ps of flat hold. SETTINGS are variables
# of flat_timing.tcl, such as other mode constraints.
define flat_hold_misses
$(1)/flat_%.misses: $(2).v $(2).spef $(3)/6_final.v $(3)/6_final_slow.spef $(3)/6_final_fast.spef $(4) \
    scripts/flat_timing.tcl scripts/flat_hold_misses.tcl $$(wildcard constraints/*/*.sdc)
	@mkdir -p $(1)
	@echo "flat hold misses $$* of $(2)"
	@VIEW=flat MODE=$$* OUT_DIR=$(1) HOLD_MARGIN=3 MISSES=$$@ \
	 TOP_NETLIST=$(2).v TOP_SPEF=$(2).spef SLICE_NETLIST=$(3)/6_final.v \
	 SLICE_SPEF='$(3)/6_final_slow.spef $(3)/6_final_fast.spef' \
	 SLICE_VIEW_DIR=$(3) $(5) PROPAGATED=1 THREADS=$$(THREADS) \
	 $$(call layout_tcl,scripts/flat_hold_misses.tcl) > $(1)/flat_$$*.log 2>&1 \
	 || { tail -20 $(1)/flat_$$*.log; rm -f $$@; exit 1; }
endef

$(eval $(call flat_hold_misses,$(FLAT_ROUTED_DIR),$(TOP_DIR)/6_routed,$(SLICE_DIR)))

$(TOP_DIR)/6_final.%: export HOLD_MISSES = $(TOP_HOLD_MISSES)
$(eval $(call layout_stage,bpa_top,6_final,flow/eco/top_hold.tcl,$(TOP_DIR)/6_routed.odb,$(TOP_SETTINGS) $(SLICE_VIEWS) \
    flow/eco/changes.tcl $(TOP_DIR)/6_routed.spef $(TOP_HOLD_MISSES)))
$(TOP_DIR)/6_final.sum: $(TOP_HOLD_MISSES) $(TOP_DIR)/6_routed.spef
$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sdc: $(TOP_DIR)/6_final.odb ;

# ----------------------------------------------------------------------
# Early slice views
# ----------------------------------------------------------------------

# Timing views of the placed slice, one session a corner, with its
# placement parasitics and netlist for flat timing. They serve until the
# slice flow writes its own.
EARLY_VIEW_DIR := $(TOP_DIR)/slice_views

$(EARLY_VIEW_DIR)/views.sum: $(SLICE_DIR)/3_place.odb FORCE
	@$(call stamp,$< flow/top/slice_views.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(wildcard constraints/bpa_slice/*.sdc),$(SLICE_CORNERS))

$(EARLY_VIEW_DIR)/bpa_slice_%.lib: $(EARLY_VIEW_DIR)/views.sum
	@mkdir -p $(TOP_DIR)/logs
	@echo "slice view $*"
	@VIEW_CORNER=$* VIEW_DIR=$(EARLY_VIEW_DIR) STAGE_INPUT=$(SLICE_DIR)/3_place.odb \
	 BUILD_DIR=$(TOP_DIR) THREADS=1 \
	 $(call layout_tcl,flow/top/slice_views.tcl) > $(TOP_DIR)/logs/slice_view_$*.log 2>&1 \
	 || { tail -20 $(TOP_DIR)/logs/slice_view_$*.log; rm -f $@; exit 1; }

# The slow session builds the early tree that the others read
$(EARLY_VIEW_DIR)/bpa_slice_typical.lib $(EARLY_VIEW_DIR)/bpa_slice_fast.lib: $(EARLY_VIEW_DIR)/bpa_slice_slow.lib
$(EARLY_VIEW_DIR)/bpa_slice.spef $(EARLY_VIEW_DIR)/bpa_slice.v: $(EARLY_VIEW_DIR)/bpa_slice_slow.lib ;

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Both netlists linked flat, each copy of the slice with its parasitics,
# beside the top timed by the slice's views and the slice alone. FLAT_STAGE
# names the top's stage (3_place, 4_cts or 6_final), whose netlist and
# parasitics (one SPEF, or one a corner) are read. The slice is the one of
# its early views until the slice flow has written its routed netlist and
# SPEF files; FLAT_SLICE_NETLIST and FLAT_SLICE_SPEF name others.
FLAT_STAGE         ?= 3_place
FLAT_DIR           := $(TOP_DIR)/flat_timing/$(FLAT_STAGE)
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/$(FLAT_STAGE).v
FLAT_TOP_SPEF      ?= $(or $(wildcard $(TOP_DIR)/$(FLAT_STAGE).spef),$(TOP_DIR)/$(FLAT_STAGE)_slow.spef $(TOP_DIR)/$(FLAT_STAGE)_fast.spef)
SLICE_ROUTED       := $(wildcard $(SLICE_DIR)/6_final.v)
FLAT_SLICE_NETLIST ?= $(if $(SLICE_ROUTED),$(SLICE_DIR)/6_final.v,$(EARLY_VIEW_DIR)/bpa_slice.v)
FLAT_SLICE_SPEF    ?= $(if $(SLICE_ROUTED),$(SLICE_DIR)/6_final_slow.spef $(SLICE_DIR)/6_final_fast.spef,$(EARLY_VIEW_DIR)/bpa_slice.spef)
FLAT_PROPAGATED    ?= $(if $(filter 3_place,$(FLAT_STAGE)),0,1)
FLAT_TABLES        := $(foreach view,flat top slice,$(foreach mode,func shift capture,$(FLAT_DIR)/$(view)_$(mode).tsv))

# Later stages are judged as B0 is, at zero and with hold. The placed
# stage has ideal clocks, placement parasitics and no hold repair, so its
# setup may miss by 65 ps (5% of the period) and its hold is not judged.
# On the routed A0 layouts of release 1.0 the tree and the repair after it
# raised flat hold from -6.1 to +10.8 ps, while flat setup fell from +71.0
# to +56.0 ps.
FLAT_SETUP_LIMIT   ?= $(if $(filter 3_place,$(FLAT_STAGE)),-65,0)
FLAT_HOLD          ?= $(if $(filter 3_place,$(FLAT_STAGE)),,--hold)

$(FLAT_DIR)/%.tsv: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
                   $(SLICE_VIEWS) scripts/flat_timing.tcl $(wildcard constraints/*/*.sdc)
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing $*"
	@VIEW=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_DIR) \
	 TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF='$(FLAT_TOP_SPEF)' \
	 SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF='$(FLAT_SLICE_SPEF)' \
	 SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) PROPAGATED=$(FLAT_PROPAGATED) THREADS=$(THREADS) \
	 $(call layout_tcl,scripts/flat_timing.tcl) > $(FLAT_DIR)/$*.log 2>&1 \
	 || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

.PHONY: flat-timing
flat-timing: $(FLAT_TABLES)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR) --setup-limit $(FLAT_SETUP_LIMIT) $(FLAT_HOLD) $(FLAT_ARGS)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# A pattern through all 36 chains of the top's netlist, each slice read
# from the routed slice's netlist. SCAN_TOP_NETLIST names an earlier
# stage's netlist (4_cts.v) while the top is not yet routed.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
$(eval $(call scan_shift,bpa_top,$(SCAN_TOP_NETLIST),$(SLICE_DIR)/6_final.v))

.PHONY: scan-shift-top
scan-shift-top: $(TOP_DIR)/scan_shift/pass

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The kit's cells and the routed slice's own layout; the kit's SRAMs have
# none and stay empty cells.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SLICE_LEF) flow/common/merge_gds.py
	@echo "GDS of bpa_top"
	@$(PYTHON) flow/common/merge_gds.py --def $< --out $@ --allow-empty 'fake.*' $(GDS_VIEWS) \
	    --lef $(SLICE_LEF) --gds $(SLICE_DIR)/6_final.gds \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The abstract clipped to the outline, and a timing view of each corner
# written in a session of its own from constraints without input drive
TOP_VIEW_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/top/views.tcl $(TOP_SETTINGS) \
    $(FLOW_COMMON) $(SLICE_VIEWS) $(filter-out %/drive.sdc,$(wildcard constraints/bpa_top/*.sdc))

$(TOP_DIR)/bpa_top_bloated.lef: $(TOP_VIEW_INPUTS)
	@echo "abstract of bpa_top"
	@VIEW=abstract $(call layout_script,bpa_top,flow/top/views.tcl,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/logs/view_abstract.log) \
	 || { tail -20 $(TOP_DIR)/logs/view_abstract.log; rm -f $@; exit 1; }

$(TOP_DIR)/bpa_top.lef: $(TOP_DIR)/bpa_top_bloated.lef $(TOP_DIR)/6_final.def scripts/clip_abstract.py
	$(PYTHON) scripts/clip_abstract.py $< $@ $(TOP_DIR)/6_final.def

$(TOP_DIR)/bpa_top_%.lib: $(TOP_VIEW_INPUTS)
	@echo "$* timing view of bpa_top"
	@VIEW=$* $(call layout_script,bpa_top,flow/top/views.tcl,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/logs/view_$*.log) \
	 || { tail -20 $(TOP_DIR)/logs/view_$*.log; rm -f $@; exit 1; }

TOP_HANDOFF := $(TOP_DIR)/bpa_top.lef $(foreach corner,slow typical fast,$(TOP_DIR)/bpa_top_$(corner).lib) \
    $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sdc

.PHONY: views-top
views-top: $(TOP_HANDOFF)

# ----------------------------------------------------------------------
# Project checks of the routed top
# ----------------------------------------------------------------------

# The SLVT share of the top's own cells, and the floorplan targets
# (channels, band, pins by edge, macro orientation, chains, layers) on
# the final layout
$(TOP_DIR)/reports/slvt_share.ok: $(TOP_DIR)/6_final.def scripts/slvt_share
	@rm -f $@
	@$(PYTHON) scripts/slvt_share --def $< | tee $(TOP_DIR)/reports/slvt_share.txt
	@grep -q "^PASS" $(TOP_DIR)/reports/slvt_share.txt && touch $@

$(TOP_DIR)/reports/floorplan_final.ok: $(TOP_DIR)/6_final.def $(SLICE_LEF) scripts/check_floorplan
	@rm -f $@
	@$(PYTHON) scripts/check_floorplan --level top --def $< --slice-lef $(SLICE_LEF) \
	    | tee $(TOP_DIR)/reports/floorplan_final.txt
	@grep -q " 0 failed" $(TOP_DIR)/reports/floorplan_final.txt && touch $@

.PHONY: checks-top
checks-top: $(TOP_DIR)/scan_shift/pass $(TOP_DIR)/reports/slvt_share.ok $(TOP_DIR)/reports/floorplan_final.ok

# ----------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------

$(TOP_DIR)/bpa_top.png: $(TOP_DIR)/6_final.def flow/top/picture.tcl $(SLICE_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SLICE_LEF=$(SLICE_LEF) \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: outline-top slice-views-top floorplan-top pdn-top place-top cts-top route-top final-top gds-top picture-top check-top

outline-top:
	$(PYTHON) scripts/outline.py

slice-views-top: $(SLICE_VIEWS)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top:       $(TOP_DIR)/2_pdn.odb
place-top:     $(TOP_DIR)/3_place.odb
cts-top:       $(TOP_DIR)/4_cts.odb
route-top:     $(TOP_DIR)/5_route.odb
final-top:     $(TOP_DIR)/6_final.odb
gds-top:       $(TOP_DIR)/6_final.gds
picture-top:   $(TOP_DIR)/bpa_top.png

# Before the chains are stitched, CHECK_ARGS=--no-scan skips the chain count
check-top: $(TOP_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan --level top --def $< --slice-lef $(SLICE_LEF) $(CHECK_ARGS)
