# ----------------------------------------------------------------------
# func_clock.sdc
# Top functional clock, revision C0
# ----------------------------------------------------------------------

set clock_period 1111

create_clock -name clk -period $clock_period [get_ports clk]

# Setup keeps the locked 39 ps, 3.5% of the C0 period of 1.111 ns
# (900 MHz), more than the 3% that the period alone would ask. Hold 8 ps
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
