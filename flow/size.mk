# ----------------------------------------------------------------------
# size.mk
# Cell kinds, clock latency and hold buffers of each routed level
# ----------------------------------------------------------------------

CELL_KIND_LEVELS  := bpa_slice bpa_top bpa_slice_c0 bpa_top_c0
CELL_KIND_REPORTS := $(foreach level,$(CELL_KIND_LEVELS),$(BUILD)/$(level)/reports/cell_kinds.rpt)

# The routed database of each level
final_stage = 6_final

# The report reads each level's routed database and synthesized netlist as
# they stand, and runs every time. Neither is a prerequisite, so that a
# report never starts a build of the shared stages.
$(CELL_KIND_REPORTS): $(BUILD)/%/reports/cell_kinds.rpt: scripts/cell_kinds.tcl FORCE
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@echo "cell kinds of $*"
	@$(call layout_script,$*,scripts/cell_kinds.tcl,$(BUILD)/$*/$(call final_stage,$*).odb,$(BUILD)/$*/logs/cell_kinds.log) \
	 || { tail -25 $(BUILD)/$*/logs/cell_kinds.log; exit 1; }
	@sed -n '4,17p' $@

.PHONY: cell-kinds
cell-kinds: $(CELL_KIND_REPORTS)

# ----------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------

# Register clock arrivals of each routed level with its own parasitics,
# late at the slow corner and early at the fast one. Like the cell kinds,
# the reports read the databases as they stand.
latency_spef = $(if $(filter bpa_top%,$(1)),$(BUILD)/$(1)/$(call final_stage,$(1)).spef,$(BUILD)/$(1)/6_final_$(2).spef)

define clock_latency
$(BUILD)/$(1)/reports/clock_latency_$(2).rpt: scripts/clock_latency.tcl FORCE
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "clock latency of $(1), $(2) corner"
	@CORNER=$(2) SPEF=$(call latency_spef,$(1),$(2)) SLICE_VIEW_DIR=$(BUILD)/$(subst top,slice,$(1)) LATENCY_REPORT=$$@ \
	 $$(call layout_script,$(1),scripts/clock_latency.tcl,$(BUILD)/$(1)/$(call final_stage,$(1)).odb,$(BUILD)/$(1)/logs/clock_latency_$(2).log) \
	 || { tail -25 $(BUILD)/$(1)/logs/clock_latency_$(2).log; exit 1; }
	@cat $$@
endef
LATENCY_REPORTS := $(foreach level,$(CELL_KIND_LEVELS),$(foreach corner,slow fast,$(BUILD)/$(level)/reports/clock_latency_$(corner).rpt))
$(foreach level,$(CELL_KIND_LEVELS),$(foreach corner,slow fast,$(eval $(call clock_latency,$(level),$(corner)))))

.PHONY: clock-latency
clock-latency: $(LATENCY_REPORTS)

# ----------------------------------------------------------------------
# Hold buffers by what they feed
# ----------------------------------------------------------------------

HOLD_GROUP_REPORTS := $(foreach level,$(CELL_KIND_LEVELS),$(BUILD)/$(level)/reports/hold_groups.rpt)

$(HOLD_GROUP_REPORTS): $(BUILD)/%/reports/hold_groups.rpt: scripts/hold_groups.tcl FORCE
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@echo "hold buffers of $* by what they feed"
	@HOLD_GROUPS_REPORT=$@ \
	 $(call layout_script,$*,scripts/hold_groups.tcl,$(BUILD)/$*/$(call final_stage,$*).odb,$(BUILD)/$*/logs/hold_groups.log) \
	 || { tail -25 $(BUILD)/$*/logs/hold_groups.log; exit 1; }
	@cat $@

.PHONY: hold-groups
hold-groups: $(HOLD_GROUP_REPORTS)
