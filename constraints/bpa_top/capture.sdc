# ----------------------------------------------------------------------
# capture.sdc
# Top scan capture mode
# ----------------------------------------------------------------------

source constraints/bpa_top/test_clock.sdc

# Test mode selects scan_clk, and the flops capture their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bpa_top/derates.sdc

set port_clock  scan_clk
set port_period $test_period
source constraints/bpa_top/interface.sdc
source constraints/bpa_top/test_reset.sdc
