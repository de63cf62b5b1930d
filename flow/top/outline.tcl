# ----------------------------------------------------------------------
# outline.tcl
# Outline of the top, written by scripts/outline.py
# ----------------------------------------------------------------------

set die_width                502.2
set die_height               251.1
set slice_width              160.056
set slice_height             99.36
set channel                  11.016
set north_channel            10.992
set band                     26.19
set slice_pin_north_share    0.7
set chi_pin_span             150
