# ----------------------------------------------------------------------
# func_clock.sdc
# Top functional clock, revision A0
# ----------------------------------------------------------------------

set clock_period 1300

create_clock -name clk -period $clock_period [get_ports clk]

# Setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
