# ----------------------------------------------------------------------
# flow.sdc
# Top constraints for synthesis and layout
# ----------------------------------------------------------------------

source constraints/bpa_top/func_clock.sdc
source constraints/bpa_top/test_clock.sdc

# Both clocks reach the registers through the test clock mux, which
# test_mode holds on one input in every mode, so they never meet.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# test_mode is static in every mode and only changes with the clocks
# stopped, so no path starts from it.
set_false_path -from [get_ports test_mode]

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top/drive.sdc
source constraints/bpa_top/interface.sdc
source constraints/bpa_top/reset.sdc
