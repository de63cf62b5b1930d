# ----------------------------------------------------------------------
# reset.sdc
# Asynchronous reset into the synchronizer, functional clock
# ----------------------------------------------------------------------

# rst_n asserts without a clock and is released through the two-stage
# synchronizer, so it has no input delay. Its wire to the synchronizer
# keeps a bound of one period, and no hold check applies to it.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
