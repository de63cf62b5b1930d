# ----------------------------------------------------------------------
# capture.sdc
# Slice scan capture mode, B0 port budgets
# ----------------------------------------------------------------------

source constraints/bpa_slice/test_clock.sdc

# Capture clocks the functional paths with the test clock.
set_case_analysis 0 [get_ports scan_en]

source constraints/bpa_slice/derates.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice_b0/interface.sdc
