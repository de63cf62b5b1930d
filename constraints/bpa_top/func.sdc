# ----------------------------------------------------------------------
# func.sdc
# Top functional mode, A0 clock
# ----------------------------------------------------------------------

source constraints/bpa_top/func_clock.sdc

# Functional mode: the mux passes clk, the synchronizer drives the reset,
# and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top/drive.sdc
source constraints/bpa_top/interface.sdc
source constraints/bpa_top/reset.sdc
