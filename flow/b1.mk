# ----------------------------------------------------------------------
# b1.mk
# Revision B1 by metal-only ECO on the routed B0 databases
# ----------------------------------------------------------------------

SLICE_B1_DIR := $(BUILD)/bpa_slice_b1
TOP_B1_DIR   := $(BUILD)/bpa_top_b1

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The reference of each level's B1 netlist, and the source of its patch.
# Synthesis takes the B0 clock.
bpa_slice_b1_TOP         = bpa_slice
bpa_slice_b1_DESIGN_JSON = $(B1_DIR)/bpa_slice.json
bpa_slice_b1_SDC         = constraints/bpa_slice_b0/flow.sdc
bpa_slice_b1_BLACKBOXES  =

bpa_top_b1_TOP           = bpa_top
bpa_top_b1_DESIGN_JSON   = $(B1_DIR)/bpa_top.json
bpa_top_b1_SDC           = constraints/bpa_top_b0/flow.sdc
bpa_top_b1_BLACKBOXES    = bpa_slice

$(SLICE_B1_DIR)/rtl.f $(TOP_B1_DIR)/rtl.f: $(B1_SRC)/applied

.PHONY: synth-slice-b1 synth-top-b1
synth-slice-b1: $(SLICE_B1_DIR)/synth.v
synth-top-b1:   $(TOP_B1_DIR)/synth.v
