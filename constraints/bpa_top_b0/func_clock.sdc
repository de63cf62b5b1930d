# ----------------------------------------------------------------------
# func_clock.sdc
# Top functional clock, revision B0
# ----------------------------------------------------------------------

set clock_period 1250

create_clock -name clk -period $clock_period [get_ports clk]

# Setup keeps A0's 39 ps, the least that the locked limits allow, which
# is 3.1% of the B0 period. Hold 8 ps
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
