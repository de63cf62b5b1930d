# ----------------------------------------------------------------------
# shift.sdc
# Top scan shift mode
# ----------------------------------------------------------------------

source constraints/bpa_top/test_clock.sdc

# Test mode selects scan_clk, and every scan flop takes its scan input.
# The functional clock is held low while the tester runs scan_clk.
set_case_analysis 0 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top/test_interface.sdc
