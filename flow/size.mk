# ----------------------------------------------------------------------
# size.mk
# Cell kinds of each routed level
# ----------------------------------------------------------------------

CELL_KIND_LEVELS  := bpa_slice bpa_top
CELL_KIND_REPORTS := $(foreach level,$(CELL_KIND_LEVELS),$(BUILD)/$(level)/reports/cell_kinds.rpt)

# The report reads each level's routed database and synthesized netlist as
# they stand, and runs every time. Neither is a prerequisite, so that a
# report never starts a build of the shared stages.
$(CELL_KIND_REPORTS): $(BUILD)/%/reports/cell_kinds.rpt: scripts/cell_kinds.tcl FORCE
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@echo "cell kinds of $*"
	@$(call layout_script,$*,scripts/cell_kinds.tcl,$(BUILD)/$*/6_final.odb,$(BUILD)/$*/logs/cell_kinds.log) \
	 || { tail -25 $(BUILD)/$*/logs/cell_kinds.log; exit 1; }
	@sed -n '4,17p' $@

.PHONY: cell-kinds
cell-kinds: $(CELL_KIND_REPORTS)
