# ----------------------------------------------------------------------
# interface.sdc
# Top port environment and budgets by interface
# ----------------------------------------------------------------------

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# CHI request node, the mesh stop is far
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 680 [get_ports chi_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports chi_* -filter "direction == input"]
set_output_delay {*}$outside -max 680 [get_ports chi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports chi_* -filter "direction == output"]

# ----------------------------------------------------------------------
# Receive-queue clients, next to the DMA engine
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 500 [get_ports rxq_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports rxq_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports rxq_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports rxq_* -filter "direction == output"]

# ----------------------------------------------------------------------
# Recycle port
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 500 [get_ports rcy_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports rcy_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports rcy_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports rcy_* -filter "direction == output"]

# ----------------------------------------------------------------------
# DMA refill requests
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 500 [get_ports dma_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports dma_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports dma_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports dma_* -filter "direction == output"]

# ----------------------------------------------------------------------
# Configuration stream
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 625 [get_ports cfg_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$outside -max 625 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports cfg_* -filter "direction == output"]

# ----------------------------------------------------------------------
# Scan chains and scan enable
# ----------------------------------------------------------------------

# The tester's ports take a fifth of the period in every mode.
set test_port_delay [expr {0.2 * $clock_period}]

set_input_delay  {*}$outside -max $test_port_delay [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0                [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $test_port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0                [get_ports scan_out*]
