# ----------------------------------------------------------------------
# func.sdc
# Slice functional mode, B0 clock
# ----------------------------------------------------------------------

source constraints/bpa_slice_b0/func_clock.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice_b0/interface.sdc
