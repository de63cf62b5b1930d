# ----------------------------------------------------------------------
# shift.sdc
# Slice scan shift mode
# ----------------------------------------------------------------------

source constraints/bpa_slice/test_clock.sdc

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice/interface.sdc
