# ----------------------------------------------------------------------
# shift.sdc
# Top scan shift mode, revision C0
# ----------------------------------------------------------------------

# The test modes run on scan_clk alone, whose period and budgets C0 keeps.
source constraints/bpa_top/shift.sdc
source constraints/sram/bpa_top.sdc
