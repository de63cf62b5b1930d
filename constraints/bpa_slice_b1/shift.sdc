# ----------------------------------------------------------------------
# shift.sdc
# Slice scan shift mode, revision B1
# ----------------------------------------------------------------------

# B1 changes metal only and no port, so it keeps the B0 constraints.
source constraints/bpa_slice_b0/shift.sdc
