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
	@echo "Targets: bench model synth place signoff views clean"

include tools/tools.mk
-include tb/bench.mk
-include formal/model.mk
-include flow/flow.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 12

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early
	@echo "CI: function, flow and early sign-off checks passed"

# Lock, design, bench, coverage and mutants at both levels, each run in its
# own folder
ci-function:
	signoff run signoff/bpa_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bpa_slice
	signoff run signoff/bpa_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bpa_top

# The slice through placement with its checks and equivalence, then the
# floorplan and scan targets
ci-flow: ci-slice
	$(PYTHON) scripts/check_floorplan --level slice --stage place --def $(BUILD)/bpa_slice/3_place.def

# Constraints and taps of every level before routing
ci-early: place-slice synth-top
	signoff run signoff/bpa_slice.toml --early $(BUILD)/bpa_slice/3_place.def --out $(SIGNOFF_OUT)/early_bpa_slice
	signoff run signoff/bpa_top.toml --early $(BUILD)/bpa_top/synth.v --out $(SIGNOFF_OUT)/early_bpa_top

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
