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

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
