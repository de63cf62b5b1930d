# ----------------------------------------------------------------------
# outline.tcl
# Outline of the top, written by scripts/outline.py
# ----------------------------------------------------------------------

set die_width                517.32
set die_height               258.66
set slice_width              164.808
set slice_height             103.68
set channel                  11.448
set north_channel            11.424
set band                     25.65
set slice_pin_north_share    0.7
set chi_pin_span             150
