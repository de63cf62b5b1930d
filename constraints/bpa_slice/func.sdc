# ----------------------------------------------------------------------
# func.sdc
# Slice functional mode, A0 clock
# ----------------------------------------------------------------------

source constraints/bpa_slice/func_clock.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice/interface.sdc
