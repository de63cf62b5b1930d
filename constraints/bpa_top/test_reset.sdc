# ----------------------------------------------------------------------
# test_reset.sdc
# Reset in test mode, driven by the tester
# ----------------------------------------------------------------------

# In test mode the synchronizer is bypassed and rst_n is a synchronous
# input of the test clock.
set_input_delay {*}$outside -max $test_port_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0                [get_ports rst_n]
