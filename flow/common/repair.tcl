# ----------------------------------------------------------------------
# repair.tcl
# One round of design rule and timing repair
# ----------------------------------------------------------------------

# Setup keeps its margin for the 1.25 ns revision, and hold is repaired at
# both corners, only at the ends under the margin for the top's flat
# timing. The delay cells are freed for hold alone: one gives the delay of
# two or three small buffers in less area. The second setup pass wins back
# what hold cells on shared paths cost.
proc repair_round {setup_margin hold_margin hold_cells} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_hold_missed $hold_margin
    set_dont_use $hold_cells
    repair_timing -setup -setup_margin $setup_margin
}
