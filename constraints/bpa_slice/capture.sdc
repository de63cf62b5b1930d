# ----------------------------------------------------------------------
# capture.sdc
# Slice scan capture mode
# ----------------------------------------------------------------------

source constraints/bpa_slice/test_clock.sdc

# Capture clocks the functional paths with the test clock. scan_en is left
# free with its port budget, so that its fall before the capture edge and
# its rise after it are timed into every scan flop and clock gate.

source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice/interface.sdc
