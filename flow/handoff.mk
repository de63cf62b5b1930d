# ----------------------------------------------------------------------
# handoff.mk
# Hand-off folders of both levels and revisions, ECO report
# ----------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_MODES   := func shift capture

# The count stays with the hand-off sessions and does not pass to the flow
# stages that they wait for, whose stamps name their own.
$(HANDOFF_DIR)/%: private THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------
# Rules of a folder
# ----------------------------------------------------------------------

# $(call handoff_copy,FOLDER,FILE,SOURCE,TARGET[,MORE])
# Copies SOURCE into FOLDER as FILE once MORE is made too, and lists it in
# the manifest as made by the make target TARGET.
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3) $(5)
	@mkdir -p $$(@D)
	cp -f $$< $$@
$(1)_FILES   += $(2)
$(1)_ENTRIES += $(2)=$(strip $(4))=$(3)
endef

# $(call handoff_abstract,FOLDER,SOURCE,TARGET,AS_READ)
# Copies the slice's abstract SOURCE only if it equals AS_READ, the copy
# that the top read, byte for byte.
define handoff_abstract
$(HANDOFF_DIR)/$(1)/bpa_slice.lef: $(2) $(4)
	@mkdir -p $$(@D)
	@cmp $(2) $(4) || { echo "$(2) differs from $(4), which the top read"; exit 1; }
	cp -f $(2) $$@
$(1)_FILES   += bpa_slice.lef
$(1)_ENTRIES += bpa_slice.lef=$(3)=$(2)
endef

# $(call handoff_script,FOLDER,SCRIPT,STAGE)
# Copies an ECO script once the round's STAGE is made, and only if the
# stage's stamp names this version of it, so that a database held with
# make -o does not go out beside a script that did not make it. The stamp
# is read and not made a prerequisite, which would write it anew.
define handoff_script
$(HANDOFF_DIR)/$(1)/eco/$(notdir $(2)): $(2) $(3).odb
	@mkdir -p $$(@D)
	@grep -qxF "$$$$(md5sum $(2))" $(3).sum \
	 || { echo "$(3).sum names another version of $(2)"; exit 1; }
	cp -f $(2) $$@
$(1)_FILES   += eco/$(notdir $(2))
$(1)_ENTRIES += eco/$(notdir $(2))=repository=$(2)
endef

# $(call handoff_netlists,FOLDER,BLOCK,DATABASE[,LOGIC])
# Writes BLOCK_physical.v, every instance with its supply pins, from the
# routed DATABASE, and with LOGIC set BLOCK.v without taps and fill, where
# the flow writes no such netlist.
define handoff_netlists
$(HANDOFF_DIR)/$(1)/$(2)_physical.v $(if $(4),$(HANDOFF_DIR)/$(1)/$(2).v) &: $(3) flow/handoff.tcl flow/common/platform.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "netlists of $(1)"
	@VIEW=netlists PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(2)_physical.v $(if $(4),LOGIC_NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v) \
	 $$(call layout_script,$(1),flow/handoff.tcl,$(3),$(HANDOFF_LOGS)/$(1)_netlists.log) \
	 || { tail -20 $(HANDOFF_LOGS)/$(1)_netlists.log; exit 1; }
$(1)_FILES   += $(2)_physical.v $(if $(4),$(2).v)
$(1)_ENTRIES += $(2)_physical.v=handoff-$(1)=$(3) $(if $(4),$(2).v=handoff-$(1)=$(3))
endef

# $(call handoff_mode,FOLDER,MODE,DATABASE,CONSTRAINTS,SPEF,BLOCK_VIEWS)
# Writes sdc/MODE.sdc from CONSTRAINTS/MODE.sdc on the routed DATABASE
# with its parasitics (SPEF: corner and file in turn) and the timing views
# of the hardened blocks that it holds.
define handoff_mode
$(HANDOFF_DIR)/$(1)/sdc/$(2).sdc: $(3) $(filter-out slow fast,$(5)) $(6) $(wildcard constraints/*/*.sdc) \
    flow/handoff.tcl flow/common/platform.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "$(2) constraints of $(1)"
	@VIEW=mode MODE_SDC=$(4)/$(2).sdc MODE_OUT=$$@ SPEF_FILES='$(5)' BLOCK_VIEW_DIRS='$(sort $(dir $(6)))' \
	 $$(call layout_script,$(1),flow/handoff.tcl,$(3),$(HANDOFF_LOGS)/$(1)_$(2).log) \
	 || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
$(1)_FILES   += sdc/$(2).sdc
$(1)_ENTRIES += sdc/$(2).sdc=handoff-$(1)=$(4)/$(2).sdc
endef

# $(call handoff_manifest,FOLDER) lists every file of FOLDER with its hash,
# size, make target and commit. It runs every time, as the commit may
# change when the files do not.
define handoff_manifest
$(HANDOFF_DIR)/$(1)/manifest.csv: $(addprefix $(HANDOFF_DIR)/$(1)/,$($(1)_FILES)) scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py $(HANDOFF_DIR)/$(1) $$@ $($(1)_ENTRIES)

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.csv
endef

# ----------------------------------------------------------------------
# Slice, A0
# ----------------------------------------------------------------------

$(eval $(call handoff_copy,bpa_slice_a0,bpa_slice.odb,$(SLICE_DIR)/6_final.odb,final-slice))
$(eval $(call handoff_copy,bpa_slice_a0,bpa_slice.def,$(SLICE_DIR)/6_final.def,final-slice))
$(eval $(call handoff_copy,bpa_slice_a0,bpa_slice.v,$(SLICE_DIR)/6_final.v,final-slice))
$(eval $(call handoff_copy,bpa_slice_a0,bpa_slice.gds,$(SLICE_DIR)/6_final.gds,gds-slice))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_slice_a0,bpa_slice_$(corner).spef,$(SLICE_DIR)/6_final_$(corner).spef,final-slice)) \
    $(eval $(call handoff_copy,bpa_slice_a0,bpa_slice_$(corner).lib,$(SLICE_DIR)/bpa_slice_$(corner).lib,views-slice)))

$(eval $(call handoff_abstract,bpa_slice_a0,$(SLICE_DIR)/bpa_slice.lef,views-slice,$(SLICE_LEF)))

$(eval $(call handoff_netlists,bpa_slice_a0,bpa_slice,$(SLICE_DIR)/6_final.odb))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_slice_a0,$(mode),$(SLICE_DIR)/6_final.odb,constraints/bpa_slice, \
        slow $(SLICE_DIR)/6_final_slow.spef fast $(SLICE_DIR)/6_final_fast.spef,)))
$(eval $(call handoff_manifest,bpa_slice_a0))

# ----------------------------------------------------------------------
# Top, A0
# ----------------------------------------------------------------------

# The top's extraction writes one file, which serves both corners.
$(eval $(call handoff_copy,bpa_top_a0,bpa_top.odb,$(TOP_DIR)/6_final.odb,final-top))
$(eval $(call handoff_copy,bpa_top_a0,bpa_top.def,$(TOP_DIR)/6_final.def,final-top))
$(eval $(call handoff_copy,bpa_top_a0,bpa_top.spef,$(TOP_DIR)/6_final.spef,final-top))
$(eval $(call handoff_copy,bpa_top_a0,bpa_top.gds,$(TOP_DIR)/6_final.gds,gds-top))
$(eval $(call handoff_copy,bpa_top_a0,bpa_top.lef,$(TOP_DIR)/bpa_top.lef,views-top))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_top_a0,bpa_top_$(corner).lib,$(TOP_DIR)/bpa_top_$(corner).lib,views-top)))

$(eval $(call handoff_netlists,bpa_top_a0,bpa_top,$(TOP_DIR)/6_final.odb,logic))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_top_a0,$(mode),$(TOP_DIR)/6_final.odb,constraints/bpa_top, \
        slow $(TOP_DIR)/6_final.spef fast $(TOP_DIR)/6_final.spef,$(SLICE_VIEWS))))
$(eval $(call handoff_manifest,bpa_top_a0))

# ----------------------------------------------------------------------
# Slice, B0
# ----------------------------------------------------------------------

# ECO rounds of each level, in order, by the stage that each runs, and
# the scripts of the last round
SLICE_B0_ROUNDS  := 6_final
SLICE_B0_SCRIPTS := flow/eco/slice_b0.tcl flow/eco/changes.tcl flow/eco/spares.tcl
TOP_B0_ROUNDS    := 6_final
TOP_B0_SCRIPTS   := flow/eco/top_b0.tcl flow/eco/changes.tcl flow/eco/spares.tcl

$(eval $(call handoff_copy,bpa_slice_b0,bpa_slice.odb,$(SLICE_B0_DIR)/6_final.odb,final-slice-b0))
$(eval $(call handoff_copy,bpa_slice_b0,bpa_slice.def,$(SLICE_B0_DIR)/6_final.def,final-slice-b0))
$(eval $(call handoff_copy,bpa_slice_b0,bpa_slice.v,$(SLICE_B0_DIR)/6_final.v,final-slice-b0))
$(eval $(call handoff_copy,bpa_slice_b0,bpa_slice.gds,$(SLICE_B0_DIR)/6_final.gds,gds-slice-b0))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_slice_b0,bpa_slice_$(corner).spef,$(SLICE_B0_DIR)/6_final_$(corner).spef,final-slice-b0)) \
    $(eval $(call handoff_copy,bpa_slice_b0,bpa_slice_$(corner).lib,$(SLICE_B0_DIR)/bpa_slice_$(corner).lib,views-slice-b0)))
$(eval $(call handoff_abstract,bpa_slice_b0,$(SLICE_B0_DIR)/bpa_slice.lef,views-slice-b0,$(TOP_B0_DIR)/bpa_slice_top.lef))

$(eval $(call handoff_netlists,bpa_slice_b0,bpa_slice,$(SLICE_B0_DIR)/6_final.odb))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_slice_b0,$(mode),$(SLICE_B0_DIR)/6_final.odb,constraints/bpa_slice_b0, \
        slow $(SLICE_B0_DIR)/6_final_slow.spef fast $(SLICE_B0_DIR)/6_final_fast.spef,)))

# The scripts and change report of each round, and the netlist proof
$(foreach script,$(SLICE_B0_SCRIPTS), \
    $(eval $(call handoff_script,bpa_slice_b0,$(script),$(SLICE_B0_DIR)/$(lastword $(SLICE_B0_ROUNDS)))))
$(foreach round,$(SLICE_B0_ROUNDS), \
    $(eval $(call handoff_copy,bpa_slice_b0,eco/$(round).changes.rpt,$(SLICE_B0_DIR)/reports/$(round).changes.rpt, \
        final-slice-b0,$(SLICE_B0_DIR)/reports/changes.ok)))
$(eval $(call handoff_copy,bpa_slice_b0,eco/equiv.json,$(SLICE_B0_DIR)/equiv/report.json,equiv-slice-b0, \
    $(SLICE_B0_DIR)/equiv/pass))
$(SLICE_B0_DIR)/equiv/report.json: $(SLICE_B0_DIR)/equiv/pass ;
$(eval $(call handoff_manifest,bpa_slice_b0))

# ----------------------------------------------------------------------
# Top, B0
# ----------------------------------------------------------------------

$(eval $(call handoff_copy,bpa_top_b0,bpa_top.odb,$(TOP_B0_DIR)/6_final.odb,final-top-b0))
$(eval $(call handoff_copy,bpa_top_b0,bpa_top.def,$(TOP_B0_DIR)/6_final.def,final-top-b0))
$(eval $(call handoff_copy,bpa_top_b0,bpa_top.v,$(TOP_B0_DIR)/6_final_logic.v,final-top-b0))
$(eval $(call handoff_copy,bpa_top_b0,bpa_top.spef,$(TOP_B0_DIR)/6_final.spef,final-top-b0))
$(eval $(call handoff_copy,bpa_top_b0,bpa_top.gds,$(TOP_B0_DIR)/6_final.gds,gds-top-b0))
$(eval $(call handoff_copy,bpa_top_b0,bpa_top.lef,$(TOP_B0_DIR)/bpa_top.lef,views-top-b0))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_top_b0,bpa_top_$(corner).lib,$(TOP_B0_DIR)/bpa_top_$(corner).lib,views-top-b0)))

$(eval $(call handoff_netlists,bpa_top_b0,bpa_top,$(TOP_B0_DIR)/6_final.odb))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_top_b0,$(mode),$(TOP_B0_DIR)/6_final.odb,constraints/bpa_top_b0, \
        slow $(TOP_B0_DIR)/6_final.spef fast $(TOP_B0_DIR)/6_final.spef,$(SLICE_B0_LIBS))))

$(foreach script,$(TOP_B0_SCRIPTS), \
    $(eval $(call handoff_script,bpa_top_b0,$(script),$(TOP_B0_DIR)/$(lastword $(TOP_B0_ROUNDS)))))
$(foreach round,$(TOP_B0_ROUNDS), \
    $(eval $(call handoff_copy,bpa_top_b0,eco/$(round).changes.rpt,$(TOP_B0_DIR)/reports/$(round).changes.rpt, \
        final-top-b0,$(TOP_B0_DIR)/reports/changes.ok)))
$(eval $(call handoff_copy,bpa_top_b0,eco/equiv.json,$(TOP_B0_DIR)/equiv/report.json,equiv-top-b0, \
    $(TOP_B0_DIR)/equiv/pass))
$(TOP_B0_DIR)/equiv/report.json: $(TOP_B0_DIR)/equiv/pass ;
$(eval $(call handoff_manifest,bpa_top_b0))

# ----------------------------------------------------------------------
# Slice, C0
# ----------------------------------------------------------------------

# C0 is built from synthesis like A0, so its folders hold A0's files. The
# placement stage's list of spare groups goes with the slice.
$(eval $(call handoff_copy,bpa_slice_c0,bpa_slice.odb,$(SLICE_C0_DIR)/6_final.odb,final-slice-c0))
$(eval $(call handoff_copy,bpa_slice_c0,bpa_slice.def,$(SLICE_C0_DIR)/6_final.def,final-slice-c0))
$(eval $(call handoff_copy,bpa_slice_c0,bpa_slice.v,$(SLICE_C0_DIR)/6_final.v,final-slice-c0))
$(eval $(call handoff_copy,bpa_slice_c0,bpa_slice.gds,$(SLICE_C0_DIR)/6_final.gds,gds-slice-c0))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_slice_c0,bpa_slice_$(corner).spef,$(SLICE_C0_DIR)/6_final_$(corner).spef,final-slice-c0)) \
    $(eval $(call handoff_copy,bpa_slice_c0,bpa_slice_$(corner).lib,$(SLICE_C0_DIR)/bpa_slice_$(corner).lib,views-slice-c0)))
$(eval $(call handoff_abstract,bpa_slice_c0,$(SLICE_C0_DIR)/bpa_slice.lef,views-slice-c0,$(TOP_C0_SLICE_LEF)))
$(eval $(call handoff_copy,bpa_slice_c0,spares.txt,$(SLICE_C0_DIR)/spares.txt,place-slice-c0))

$(eval $(call handoff_netlists,bpa_slice_c0,bpa_slice,$(SLICE_C0_DIR)/6_final.odb))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_slice_c0,$(mode),$(SLICE_C0_DIR)/6_final.odb,constraints/bpa_slice_c0, \
        slow $(SLICE_C0_DIR)/6_final_slow.spef fast $(SLICE_C0_DIR)/6_final_fast.spef,)))
$(eval $(call handoff_manifest,bpa_slice_c0))

# ----------------------------------------------------------------------
# Top, C0
# ----------------------------------------------------------------------

$(eval $(call handoff_copy,bpa_top_c0,bpa_top.odb,$(TOP_C0_DIR)/6_final.odb,final-top-c0))
$(eval $(call handoff_copy,bpa_top_c0,bpa_top.def,$(TOP_C0_DIR)/6_final.def,final-top-c0))
$(eval $(call handoff_copy,bpa_top_c0,bpa_top.spef,$(TOP_C0_DIR)/6_final.spef,final-top-c0))
$(eval $(call handoff_copy,bpa_top_c0,bpa_top.gds,$(TOP_C0_DIR)/6_final.gds,gds-top-c0))
$(eval $(call handoff_copy,bpa_top_c0,bpa_top.lef,$(TOP_C0_DIR)/bpa_top.lef,views-top-c0))
$(foreach corner,slow typical fast, \
    $(eval $(call handoff_copy,bpa_top_c0,bpa_top_$(corner).lib,$(TOP_C0_DIR)/bpa_top_$(corner).lib,views-top-c0)))
$(eval $(call handoff_copy,bpa_top_c0,spares.txt,$(TOP_C0_DIR)/spares.txt,place-top-c0))

$(eval $(call handoff_netlists,bpa_top_c0,bpa_top,$(TOP_C0_DIR)/6_final.odb,logic))
$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_mode,bpa_top_c0,$(mode),$(TOP_C0_DIR)/6_final.odb,constraints/bpa_top_c0, \
        slow $(TOP_C0_DIR)/6_final.spef fast $(TOP_C0_DIR)/6_final.spef,$(SLICE_C0_LIBS))))
$(eval $(call handoff_manifest,bpa_top_c0))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: handoff
handoff: handoff-bpa_slice_a0 handoff-bpa_slice_b0 handoff-bpa_slice_c0 handoff-bpa_top_a0 \
    handoff-bpa_top_b0 handoff-bpa_top_c0

# ----------------------------------------------------------------------
# ECO report
# ----------------------------------------------------------------------

# Every round's counts against the 4% limit, the netlist proof and the
# verdict of the level's whole B0 sign-off run where one exists
ECO_REPORT := $(HANDOFF_DIR)/eco_report.rst

ECO_REPORT_INPUTS := \
    $(foreach round,$(SLICE_B0_ROUNDS),$(SLICE_B0_DIR)/reports/$(round).changes.rpt) $(SLICE_B0_DIR)/equiv/pass \
    $(foreach round,$(TOP_B0_ROUNDS),$(TOP_B0_DIR)/reports/$(round).changes.rpt) $(TOP_B0_DIR)/equiv/pass

$(ECO_REPORT): $(ECO_REPORT_INPUTS) scripts/eco_report.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_report.py \
	    --level bpa_slice_b0 $(foreach round,$(SLICE_B0_ROUNDS),--round $(round)=$(SLICE_B0_DIR)/reports/$(round).changes.rpt) \
	    --equiv $(SLICE_B0_DIR)/equiv --signoff $(SIGNOFF_OUT)/bpa_slice_b0/report.json --def $(SLICE_B0_DIR)/6_final.def \
	    --level bpa_top_b0 $(foreach round,$(TOP_B0_ROUNDS),--round $(round)=$(TOP_B0_DIR)/reports/$(round).changes.rpt) \
	    --equiv $(TOP_B0_DIR)/equiv --signoff $(SIGNOFF_OUT)/bpa_top_b0/report.json --def $(TOP_B0_DIR)/6_final.def \
	    --out $@

.PHONY: eco-report
eco-report: $(ECO_REPORT)
