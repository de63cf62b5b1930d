# ----------------------------------------------------------------------
# test_clock.sdc
# Slice test clock for shift and capture
# ----------------------------------------------------------------------

# The top's clock mux feeds scan_clk to the slice's clk port in test mode.
set clock_period 10000

create_clock -name scan_clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

set port_clock scan_clk
