# ----------------------------------------------------------------------
# test_clock.sdc
# Top test clock for shift and capture
# ----------------------------------------------------------------------

set test_period 10000

create_clock -name scan_clk -period $test_period [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]
