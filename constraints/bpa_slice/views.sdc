# ----------------------------------------------------------------------
# views.sdc
# Slice constraints for the timing views
# ----------------------------------------------------------------------

# As flow.sdc, without the drive of the inputs: the timing model would
# count the top's buffer into every arc from an input, the clock too.
source constraints/bpa_slice/func_clock.sdc
source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/interface.sdc
