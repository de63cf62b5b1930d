# ----------------------------------------------------------------------
# test_interface.sdc
# Top port environment and budgets in the test modes
# ----------------------------------------------------------------------

# The tester drives and samples every port with the test clock, each a
# fifth of its period outside the block. In test mode the synchronizer is
# bypassed, so rst_n is a synchronous input like the others.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set test_port_delay [expr {0.2 * $test_period}]
set test_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $test_port_delay $test_inputs
set_input_delay  {*}$outside -min 0                $test_inputs
set_output_delay {*}$outside -max $test_port_delay [all_outputs]
set_output_delay {*}$outside -min 0                [all_outputs]
