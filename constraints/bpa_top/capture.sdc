# ----------------------------------------------------------------------
# capture.sdc
# Top scan capture mode
# ----------------------------------------------------------------------

source constraints/bpa_top/test_clock.sdc

# Test mode selects scan_clk, and the flops capture their functional inputs.
# The functional clock is held low while the tester runs scan_clk.
set_case_analysis 0 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free with the tester's budget, so that its fall before
# the capture edge and its rise after it are timed into every scan flop
# and clock gate of both levels.

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top/test_interface.sdc
