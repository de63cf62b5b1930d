# ----------------------------------------------------------------------
# Makefile
# Paulownia-BPA build: bench, models, flow and sign-off
# ----------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8

.PHONY: all help
all: help

help:
	@echo "Targets: bench model synth place signoff handoff eco-report cell-kinds clock-latency hold-groups clean"

include tools/tools.mk
-include tb/bench.mk
-include formal/model.mk
-include flow/flow.mk
-include flow/handoff.mk
include flow/size.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_OUT    ?= $(BUILD)/signoff
SIGNOFF_CORES  ?= 12
SIGNOFF_FLAGS  ?=
CI_SLICE_CORES := 10
CI_TOP_CORES   := 10
CI_EARLY_CORES := 4

.PHONY: ci ci-function ci-function-slice ci-function-top ci-flow ci-early ci-early-slice ci-early-top check-syntax
.PHONY: ci-c0 ci-function-c0 ci-function-slice-c0 ci-function-top-c0 ci-flow-c0 ci-early-c0 ci-early-slice-c0 ci-early-top-c0

# Under make -j3 the two function runs take two job slots from the start,
# and the third slot runs the syntax check, the flow and the early runs in
# the order given here. The C0 checks come last, so each takes the slot of
# an A0 function run as it ends.
ci: check-syntax ci-function ci-flow ci-early ci-c0
	@echo "CI: syntax, function, flow and early sign-off checks passed"

# Commands and options of the layout scripts and constraints that OpenROAD
# lacks
check-syntax:
	$(PYTHON) scripts/openroad_syntax.py

# Lock, design, bench, coverage and mutants at both levels, each run in its
# own folder. The sign-off command books four cores for each bench compile,
# which then spends most of its time in one compiler process, and starts no
# compile while its booked cores are gone. Ten cores a level let the bench,
# coverage and mutant compiles of a level start together rather than one
# after another.
ci-function: ci-function-slice ci-function-top

ci-function-slice: bench-sources
	signoff run signoff/bpa_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_SLICE_CORES) --out $(SIGNOFF_OUT)/ci_bpa_slice

ci-function-top: bench-sources
	signoff run signoff/bpa_top.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(SIGNOFF_OUT)/ci_bpa_top

# The slice through placement with its checks and equivalence, then the
# floorplan and scan targets
ci-flow: ci-slice
	$(PYTHON) scripts/check_floorplan --level slice --stage place --def $(BUILD)/bpa_slice/3_place.def

# Constraints and taps of every level before routing, each level as soon
# as its netlist or placement is there
ci-early: ci-early-slice ci-early-top

ci-early-slice: place-slice bench-sources
	signoff run signoff/bpa_slice.toml --early $(BUILD)/bpa_slice/3_place.def -j $(CI_EARLY_CORES) --out $(SIGNOFF_OUT)/early_bpa_slice

ci-early-top: synth-top bench-sources
	signoff run signoff/bpa_top.toml --early $(BUILD)/bpa_top/synth.v -j $(CI_EARLY_CORES) --out $(SIGNOFF_OUT)/early_bpa_top

# Revision C0: the function checks on the C0 copies, the slice through
# placement with its checks, utilization and equivalence, and the early
# runs of both levels
ci-c0: ci-function-c0 ci-flow-c0 ci-early-c0

ci-function-c0: ci-function-top-c0 ci-function-slice-c0

ci-function-slice-c0: c0-sources
	signoff run signoff/bpa_slice_c0.toml --only lock,design,bench,coverage,mutants -j $(CI_SLICE_CORES) --out $(SIGNOFF_OUT)/ci_bpa_slice_c0

ci-function-top-c0: c0-sources
	signoff run signoff/bpa_top_c0.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(SIGNOFF_OUT)/ci_bpa_top_c0

ci-flow-c0: check-slice-c0 equiv-slice-c0 $(BUILD)/bpa_slice_c0/reports/floorplan_place.ok

ci-early-c0: ci-early-slice-c0 ci-early-top-c0

ci-early-slice-c0: place-slice-c0
	signoff run signoff/bpa_slice_c0.toml --early $(BUILD)/bpa_slice_c0/3_place.def -j $(CI_EARLY_CORES) \
	    --out $(SIGNOFF_OUT)/early_bpa_slice_c0

ci-early-top-c0: synth-top-c0
	signoff run signoff/bpa_top_c0.toml --early $(BUILD)/bpa_top_c0/synth.v -j $(CI_EARLY_CORES) \
	    --out $(SIGNOFF_OUT)/early_bpa_top_c0

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Both levels from synthesis to GDS and their hand-off views, the B0 timing
# ECO of each level on those databases with its spare cells, C0 from its
# own synthesis to GDS, then the
# project's own checks and the sign-off command on each level and
# revision. A failing
# check does not stop the others, and make fails at the end if any did.
# SIGNOFF_FLAGS=--release makes the six runs release runs, which compare
# their main figures with runs/signoff.csv. A release can't write that
# record, so make signoff-record writes it beforehand, on the same build.
SIGNOFF_JOBS := signoff-checks-slice signoff-checks-top signoff-checks-slice-b0 signoff-checks-top-b0 \
    signoff-checks-slice-c0 signoff-checks-top-c0 \
    signoff-flat signoff-flat-b0 signoff-flat-c0 \
    signoff-xcheck signoff-xcheck-c0 signoff-runs-slice signoff-runs-top

# The three revisions of a level are judged side by side, each on a quarter
# of the cores. Most of a run's time goes to timing audits of one thread
# each, so one run alone leaves most cores idle. The slices come first,
# because the top's run checks that its slice has passed.
SIGNOFF_PAIR_CORES ?= 4

.PHONY: signoff signoff-build signoff-runs-slice signoff-runs-top $(SIGNOFF_JOBS)
signoff: signoff-build
	@failed=""; \
	for job in $(SIGNOFF_JOBS); do \
	    $(MAKE) --no-print-directory $$job || failed="$$failed $$job"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off: failed:$$failed"; exit 1; fi; \
	echo "sign-off: every level and check passed"

signoff-runs-slice:
	$(MAKE) --no-print-directory -j4 -O -k signoff-run-slice signoff-run-slice-b0 signoff-run-slice-c0 \
	    SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES)

signoff-runs-top:
	$(MAKE) --no-print-directory -j4 -O -k signoff-run-top signoff-run-top-b0 signoff-run-top-c0 \
	    SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES)

signoff-build:
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-slice-b0
	$(MAKE) --no-print-directory views-top-b0
	$(MAKE) --no-print-directory views-slice-c0
	$(MAKE) --no-print-directory views-top-c0

signoff-checks-slice:    ; $(MAKE) --no-print-directory checks-slice
signoff-checks-top:      ; $(MAKE) --no-print-directory checks-top
signoff-checks-slice-b0: ; $(MAKE) --no-print-directory checks-slice-b0
signoff-checks-top-b0:   ; $(MAKE) --no-print-directory checks-top-b0
signoff-flat:            ; $(MAKE) --no-print-directory flat-timing FLAT_STAGE=6_final
signoff-xcheck:          ; $(MAKE) --no-print-directory xcheck
signoff-run-slice: bench-sources ; signoff run signoff/bpa_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-run-top: bench-sources ; signoff run signoff/bpa_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-flat-b0:         ; $(MAKE) --no-print-directory flat-timing-b0
signoff-run-slice-b0: bench-sources ; signoff run signoff/bpa_slice_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-run-top-b0: bench-sources ; signoff run signoff/bpa_top_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-checks-slice-c0: ; $(MAKE) --no-print-directory checks-slice-c0
signoff-checks-top-c0:   ; $(MAKE) --no-print-directory checks-top-c0
signoff-flat-c0:         ; $(MAKE) --no-print-directory flat-timing-c0
signoff-xcheck-c0:       ; $(MAKE) --no-print-directory xcheck-c0
signoff-run-slice-c0: c0-sources ; signoff run signoff/bpa_slice_c0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-run-top-c0: c0-sources ; signoff run signoff/bpa_top_c0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The checks that give the main figures, renewed in runs/signoff.csv one
# configuration after another. The top's power counts each slice with the
# power of that slice's own whole run under build/signoff, so the slices'
# whole runs come first; without them the top records its own logic alone.
# Those runs fail on the record check whenever the figures have moved,
# which is when a record is needed, so their verdict does not stop the
# record. make signoff judges them.
SIGNOFF_RECORD_CHECKS := bench,size,placement,routing,slack,power,constrained,exceptions
SIGNOFF_LEVELS        := bpa_slice bpa_slice_b0 bpa_slice_c0 bpa_top bpa_top_b0 bpa_top_c0

.PHONY: signoff-record
signoff-record: signoff-build bench-sources c0-sources
	-$(MAKE) --no-print-directory signoff-runs-slice SIGNOFF_FLAGS=
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --record --only $(SIGNOFF_RECORD_CHECKS) -j $(SIGNOFF_CORES) \
	        --out $(SIGNOFF_OUT)/record_$$level || exit 1; \
	done

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
