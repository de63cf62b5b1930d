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
SLICE_B0_INPUTS := flow/eco/changes.tcl flow/slice/settings.tcl $(wildcard constraints/bpa_slice/*.sdc) \
    $(SLICE_DIR)/6_final_slow.spef $(SLICE_DIR)/6_final_fast.spef

$(eval $(call layout_stage,bpa_slice_b0,6_final,flow/eco/slice_b0.tcl,$(SLICE_DIR)/6_final.odb,$(SLICE_B0_INPUTS)))

$(SLICE_B0_DIR)/6_final.v $(SLICE_B0_DIR)/6_final.sdc $(SLICE_B0_DIR)/reports/6_final.changes.rpt: $(SLICE_B0_DIR)/6_final.odb ;
$(SLICE_B0_DIR)/6_final_slow.spef $(SLICE_B0_DIR)/6_final_typical.spef $(SLICE_B0_DIR)/6_final_fast.spef: $(SLICE_B0_DIR)/6_final.odb ;

# The ECO may add or move at most 4% of the instances, and its change
# report ends with the verdict.
$(SLICE_B0_DIR)/reports/changes.ok: $(SLICE_B0_DIR)/reports/6_final.changes.rpt
	@rm -f $@
	@tail -1 $<
	@tail -1 $< | grep -q "^PASS" && touch $@

# The routed netlist against the A0 one, register by register
$(eval $(call netlist_equivalence,$(SLICE_B0_DIR)/eqcheck,$(SLICE_DIR)/6_final.v,$(SLICE_B0_DIR)/6_final.v,bpa_slice))

.PHONY: final-slice-b0 equiv-slice-b0
final-slice-b0: $(SLICE_B0_DIR)/6_final.odb $(SLICE_B0_DIR)/reports/changes.ok
equiv-slice-b0: $(SLICE_B0_DIR)/eqcheck/pass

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
    $(filter-out %/drive.sdc,$(wildcard constraints/bpa_slice/*.sdc constraints/bpa_slice_b0/*.sdc))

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
views-slice-b0: $(SLICE_B0_VIEWS) $(SLICE_B0_DIR)/reports/changes.ok $(SLICE_B0_DIR)/eqcheck/pass
