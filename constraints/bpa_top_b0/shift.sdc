# ----------------------------------------------------------------------
# shift.sdc
# Top scan shift mode, revision B0
# ----------------------------------------------------------------------

# The test modes run on scan_clk alone, whose period and budgets B0 keeps.
source constraints/bpa_top/shift.sdc
source constraints/sram/bpa_top.sdc
