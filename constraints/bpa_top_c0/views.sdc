# ----------------------------------------------------------------------
# views.sdc
# Top constraints for the C0 timing views
# ----------------------------------------------------------------------

# The functional mode without the drive of the inputs
source constraints/bpa_top_c0/func_clock.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source constraints/bpa_top/derates.sdc
source constraints/sram/bpa_top.sdc
source constraints/bpa_top_c0/interface.sdc
source constraints/bpa_top/reset.sdc
