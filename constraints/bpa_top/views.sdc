# ----------------------------------------------------------------------
# views.sdc
# Top constraints for the timing views
# ----------------------------------------------------------------------

# The functional mode without the drive of the inputs
source constraints/bpa_top/func_clock.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top/interface.sdc
source constraints/bpa_top/reset.sdc
