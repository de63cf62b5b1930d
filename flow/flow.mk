# ----------------------------------------------------------------------
# flow.mk
# Stage targets of both levels
# ----------------------------------------------------------------------

include flow/slice.mk
-include flow/top.mk
include flow/eco.mk
include flow/c0.mk

# ----------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------

# The slice is hardened apart, so the top is built around it as a black box.
bpa_top_TOP         = bpa_top
bpa_top_DESIGN_JSON = design.json
bpa_top_RTL         = rtl/common/*.v rtl/top/*.v rtl/slice/bpa_slice.v
bpa_top_SDC         = constraints/bpa_top/flow.sdc
bpa_top_BLACKBOXES  = bpa_slice

.PHONY: synth-top synth place
synth-top: $(BUILD)/bpa_top/synth.v
synth:     synth-slice synth-top
place:     place-slice $(if $(wildcard flow/top.mk),place-top)
