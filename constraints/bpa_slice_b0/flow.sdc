# ----------------------------------------------------------------------
# flow.sdc
# Slice constraints for the B0 timing ECO
# ----------------------------------------------------------------------

# scan_en stays free here, so that the ECO repairs hold on the shift paths
# against the functional clock, as the A0 flow did.
source constraints/bpa_slice_b0/func_clock.sdc
source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice_b0/interface.sdc
