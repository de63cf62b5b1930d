# ----------------------------------------------------------------------
# outline.tcl
# Outline of the top, written by scripts/outline.py
# ----------------------------------------------------------------------

set die_width                521.64
set die_height               260.82
set slice_width              166.536
set slice_height             105.84
set channel                  11.016
set north_channel            10.992
set band                     24.57
set slice_pin_north_share    0.7
set chi_pin_span             150
