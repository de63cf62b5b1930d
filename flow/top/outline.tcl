# ----------------------------------------------------------------------
# outline.tcl
# Outline of the top, written by scripts/outline.py
# ----------------------------------------------------------------------

set die_width                502.08
set die_height               251.04
set slice_width              159.408
set slice_height             101.52
set channel                  11.928
set band                     24
set slice_pin_north_share    0.7
set chi_pin_span             150
