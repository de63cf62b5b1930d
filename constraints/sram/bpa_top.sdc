# ----------------------------------------------------------------------
# bpa_top.sdc
# Timing check derates of the top's SRAMs
# ----------------------------------------------------------------------

# The setup and hold times come from the same typical-only views as the
# delays, so they take the same 10%. A hold check is scaled by the early
# factor, so both factors lie above 1.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
