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

FLOW_COMMON := $(wildcard flow/common/*.tcl) tools/layout_procs.tcl

# ----------------------------------------------------------------------
# Source list of a level
# ----------------------------------------------------------------------

# From the level's design description when it exists, else from the
# level's RTL pattern. Simulation models are left to the cell libraries.
$(BUILD)/%/rtl.f: FORCE
	@mkdir -p $(@D)
	@if [ -f "$($*_DESIGN_JSON)" ]; then \
	    $(PYTHON) -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/" in "/" + f))' $($*_DESIGN_JSON); \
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
	@$(call stamp,tools/synth.tcl flow/common/platform.tcl $< $$(cat $<) $(wildcard constraints/$*/*.sdc),$($*_TOP) $($*_SDC) $($*_BLACKBOXES))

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

# $(call layout_script,LEVEL,SCRIPT,INPUT,LOG) is a recipe line that runs
# SCRIPT on the database INPUT, for views and reports that write no stage.
# Variables set in front of the call reach the script.
layout_script = LEVEL=$(1) STAGE_INPUT=$(3) BUILD_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports \
    THREADS=$(THREADS) $(LAYPNR) -exit $(2) > $(4) 2>&1

# $(call layout_tcl,SCRIPT) is a recipe command that runs SCRIPT alone,
# for sessions that read their files themselves (early views, flat
# timing); the caller redirects its output.
layout_tcl = $(LAYPNR) -exit $(1)

# $(call layout_check,LEVEL,NAME,SCRIPT,INPUT)
# Runs the checks of SCRIPT on the database INPUT. It fails when a check
# fails, or when the constraints name an object that the design lacks,
# which the timer only warns of.
define layout_check
$(BUILD)/$(1)/reports/$(2).ok: $(4) $(3) $$(FLOW_COMMON) $$(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@rm -f $$@
	@LEVEL=$(1) STAGE=$(2) STAGE_INPUT=$(4) BUILD_DIR=$(BUILD)/$(1) \
	 REPORT_DIR=$(BUILD)/$(1)/reports THREADS=$$(THREADS) \
	 $$(LAYPNR) -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	 || { grep -E "CHECK|Error" $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@if grep -E "^\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/$(1)/logs/$(2).log; then \
	    echo "$(2) of $(1): the constraints name objects that the design lacks"; exit 1; fi
	@grep "CHECKS PASSED" $(BUILD)/$(1)/logs/$(2).log
	@touch $$@
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQCHECK_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [cell_libraries slow]' | tclsh)
MACRO_NAMES  = $(shell echo 'source flow/common/platform.tcl; puts $$macro_names' | tclsh)
MACRO_MODELS = $(wildcard sim/macros/*.v)

# $(call equivalence,LEVEL,NETLIST,REMOVED_PORTS,CONSTANTS)
# Proves NETLIST equal to the level's RTL. REMOVED_PORTS (the scan
# outputs) leave the reference and a copy of the netlist, and CONSTANTS
# ({scan_en: 0}) hold inputs. The SRAMs are boxes, compared at their
# pins, with the ports of their simulation models. A revision's level
# names its module in LEVEL_TOP (bpa_slice_c0_TOP). eqcheck takes no path
# through a link and no input in its own folder, so it runs in the real build folder with its
# inputs one folder below, and reads the libraries unpacked. Only exit 0
# passes.
equivalence_pass = $(BUILD)/$(1)/eqcheck/pass

define equivalence
$(BUILD)/$(1)/eqcheck/pass: $(2) $(BUILD)/$(1)/synth.v tools/drop_ports.py
	@echo "equivalence of $(1)"
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	@$(GATESYN) ref --top $(or $($(1)_TOP),$(1)) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) $(foreach name,$(MACRO_NAMES),--blackbox $(name)) \
	    $(foreach port,$(3),--remove-port $(port)) --findings $(BUILD)/$(1)/eqcheck/in/findings.txt \
	    -o $(BUILD)/$(1)/eqcheck/in/ref.v $$$$(cat $(BUILD)/$(1)/rtl.f) $(MACRO_MODELS) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
	@$(PYTHON) tools/drop_ports.py $(2) $(BUILD)/$(1)/eqcheck/in/net.v $(3)
	@mkdir -p $(BUILD)/$(1)/eqcheck/lib
	@for lib in $(EQCHECK_LIBS); do zcat -f $$$$lib > $(BUILD)/$(1)/eqcheck/lib/$$$$(basename $$$$lib .gz); done
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(or $($(1)_TOP),$(1))'"; \
	   echo "verilog_design2_top: '$(or $($(1)_TOP),$(1))'"; \
	   echo "liberty_files: [$$$$(cd $(BUILD)/$(1)/eqcheck && ls lib/*.lib | paste -sd, | sed 's/,/, /g')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk]"; \
	   echo "constants: $(4)"; \
	   echo "hints: ['$$$$(realpath $(BUILD)/$(1)/stages)']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	 } > $(BUILD)/$(1)/eqcheck/job.yaml
	@cd $$$$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	 || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/eqcheck/eqcheck.log
	@touch $$@
endef

MACRO_LIBS = $(shell echo 'source flow/common/platform.tcl; puts $$macro_libs' | tclsh)

# $(call netlist_equivalence,FOLDER,GOLDEN,CANDIDATE,TOP[,BLOCK_LIBS[,CLOCKS]])
# Proves the netlist CANDIDATE equal to GOLDEN register by register, for a
# timing ECO that keeps the netlist function. Both carry the same scan
# chains, so nothing is held or removed and every mode is compared. The
# SRAMs, and the hardened blocks of BLOCK_LIBS, are boxes from their
# Liberty views, compared at their pins. CLOCKS lists the clock inputs
# apart by spaces, clk alone by default. As for equivalence, eqcheck runs
# in the real FOLDER with its inputs one folder below, and only exit 0
# passes.
define netlist_equivalence
$(1)/pass: $(2) $(3) $(5)
	@echo "equivalence of $(3) with $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/lib
	@cp $(2) $(1)/in/golden.v
	@cp $(3) $(1)/in/candidate.v
	@for lib in $(EQCHECK_LIBS) $(MACRO_LIBS) $(5); do zcat -f $$$$lib > $(1)/lib/$$$$(basename $$$$lib .gz); done
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	   echo "verilog_design1_top: '$(4)'"; \
	   echo "verilog_design2_top: '$(4)'"; \
	   echo "liberty_files: [$$$$(cd $(1) && ls lib/*.lib | paste -sd, | sed 's/,/, /g')]"; \
	   echo "registers: paired"; \
	   echo "clock: [$$$$(echo $(or $(6),clk) | sed 's/ /, /g')]"; \
	   echo "threads: $$(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	 } > $(1)/job.yaml
	@cd $$$$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	 || { tail -30 eqcheck.log; exit 1; }
	@tail -1 $(1)/eqcheck.log
	@touch $$@
endef

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

# $(call four_state_sim,FILELIST,TOP,SEED) is the command of one bench run;
# the run's plusargs follow it.
POPPY          ?= poppy
four_state_sim  = $(POPPY) sim -f $(1) -I$(or $(BENCH_INCLUDE),tb) --top $(2) --seed $(3) --threads 1

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# $(call scan_shift,LEVEL,NETLIST,BLOCKS,SPARES) shifts a pattern through
# every chain of NETLIST in Poppy, from its four-state start, with the
# cell models and file list that scripts/scan_shift_models writes. BLOCKS
# are the netlists of the hardened blocks that NETLIST instantiates, and
# SPARES the lists of spare cells that the layout added, whose flops stay
# off the chains. The inputs' stamp reruns the check when NETLIST names
# another stage. The bench ends with SCAN SHIFT PASS or stops with an
# error.
define scan_shift
$(BUILD)/$(1)/scan_shift/inputs.sum: $(2) $(3) $(4) FORCE
	@$$(call stamp,$(2) $(3) $(4) scripts/scan_shift_models scripts/scan_shift_tb.sv,$(1))

$(BUILD)/$(1)/scan_shift/pass: $(BUILD)/$(1)/scan_shift/inputs.sum
	@echo "scan shift of $(1)"
	@rm -f $$@
	@$(PYTHON) scripts/scan_shift_models --level $(1) --netlist $(2) $(foreach block,$(3),--block $(block)) \
	    $(foreach list,$(4),--spares $(list)) --out $(BUILD)/$(1)/scan_shift
	@cd $(BUILD)/$(1)/scan_shift && $(POPPY) sim -f sim.f --top scan_shift_tb --seed 1 \
	    --threads $$(THREADS) --build-threads $$(THREADS) > sim.log 2>&1 \
	 || { grep -v "flops, .*inverting$$$$" sim.log | tail -20; exit 1; }
	@grep "SCAN SHIFT PASS" $(BUILD)/$(1)/scan_shift/sim.log
	@touch $$@
endef

# $(call patched_equivalence,FOLDER,REFERENCE,NETLIST,TOP[,BLOCK_LIBS[,CLOCKS]])
# Proves the routed NETLIST of a functional ECO equal to REFERENCE, the
# synthesis of the patched RTL, register by register. The layout added
# the scan chains, so both are compared in functional mode: scan_en is
# held at 0 and the scan outputs leave both copies. The chains join
# registers of different clock gates, which the reference lacks, so the
# rule against new pulses at such crossings is off: the pass then says
# nothing of glitches there. Otherwise as netlist_equivalence; only exit
# 0 passes.
define patched_equivalence
$(1)/pass: $(2) $(3) $(5) tools/drop_ports.py
	@echo "equivalence of $(3) with $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/lib
	@$(PYTHON) tools/drop_ports.py $(2) $(1)/in/golden.v scan_out
	@$(PYTHON) tools/drop_ports.py $(3) $(1)/in/candidate.v scan_out
	@for lib in $(EQCHECK_LIBS) $(MACRO_LIBS) $(5); do zcat -f $$$$lib > $(1)/lib/$$$$(basename $$$$lib .gz); done
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	   echo "verilog_design1_top: '$(4)'"; \
	   echo "verilog_design2_top: '$(4)'"; \
	   echo "liberty_files: [$$$$(cd $(1) && ls lib/*.lib | paste -sd, | sed 's/,/, /g')]"; \
	   echo "registers: paired"; \
	   echo "clock: [$$$$(echo $(or $(6),clk) | sed 's/ /, /g')]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "threads: $$(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	 } > $(1)/job.yaml
	@cd $$$$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	 || { tail -30 eqcheck.log; exit 1; }
	@tail -1 $(1)/eqcheck.log
	@touch $$@
endef
