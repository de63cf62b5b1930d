# ----------------------------------------------------------------------
# flow.sdc
# Slice constraints for synthesis and layout
# ----------------------------------------------------------------------

# scan_en stays free here, so that the layout buffers it and repairs hold
# on the shift paths against the functional clock.
source constraints/bpa_slice/func_clock.sdc
source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice/interface.sdc
