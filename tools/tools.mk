# ----------------------------------------------------------------------
# tools.mk
# Make rules that call gatesyn, laypnr and eqcheck
# ----------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
EQCHECK      ?= eqcheck
PYTHON       ?= python3
BUILD        ?= build
THREADS      ?= 8

.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/synth.sum $(BUILD)/%/rtl.f
.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call stamp,FILES,WORDS) writes the md5 sums of FILES and the WORDS into
# the target, and leaves the file and its date alone when nothing changed.
# A stage that depends on its stamp therefore runs again only when the
# content of an input or a setting changes, whatever the file dates say.
stamp = mkdir -p $(@D) && { md5sum $(1) && echo '$(2)'; } > $@.new && \
        if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FLOW_COMMON := $(wildcard flow/common/*.tcl)

# ----------------------------------------------------------------------
# Source list of a level
# ----------------------------------------------------------------------

# From the level's design description when it exists, else from the
# level's RTL pattern. Simulation models are left to the cell libraries.
$(BUILD)/%/rtl.f: FORCE
	@mkdir -p $(@D)
	@if [ -f "$($*_DESIGN_JSON)" ]; then \
	    $(PYTHON) -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $($*_DESIGN_JSON); \
	else \
	    ls -1 $($*_RTL); \
	fi > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# A level names LEVEL_TOP, LEVEL_SDC, LEVEL_BLACKBOXES and either
# LEVEL_DESIGN_JSON or LEVEL_RTL.
$(BUILD)/%/synth.sum: $(BUILD)/%/rtl.f FORCE
	@$(call stamp,tools/synth.tcl $(FLOW_COMMON) $< $$(cat $<) $(wildcard constraints/$*/*.sdc),$($*_TOP) $($*_SDC) $($*_BLACKBOXES))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@mkdir -p $(BUILD)/$*/logs
	@echo "synthesis of $*"
	@DESIGN_TOP=$($*_TOP) RTL_LIST=$(BUILD)/$*/rtl.f SYNTH_SDC=$($*_SDC) \
	 BLACKBOXES='$($*_BLACKBOXES)' SYNTH_DIR=$(BUILD)/$* THREADS=$(THREADS) \
	 $(GATESYN) --run-record $(BUILD)/$*/logs/synth.json tools/synth.tcl \
	   > $(BUILD)/$*/logs/synth.log 2>&1 \
	 || { tail -40 $(BUILD)/$*/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(BUILD)/$*/logs/synth.log || true

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,MORE_INPUTS)
# Runs SCRIPT on INPUT (netlist or database) and leaves STAGE.odb with a
# DEF beside it. The script finds its files in the environment.
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(4) FORCE
	@$$(call stamp,$(3) $(4) $(5) $$(FLOW_COMMON) $$(wildcard constraints/$(1)/*.sdc),threads $$(THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@LEVEL=$(1) STAGE=$(2) STAGE_INPUT=$(4) STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(1)/$(2).def \
	 BUILD_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports THREADS=$$(THREADS) \
	 $$(LAYPNR) -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef
