# ----------------------------------------------------------------------
# capture.sdc
# Top scan capture mode, revision B0
# ----------------------------------------------------------------------

# The test modes run on scan_clk alone, whose period and budgets B0 keeps.
source constraints/bpa_top/capture.sdc
source constraints/sram/bpa_top.sdc
