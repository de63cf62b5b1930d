# ----------------------------------------------------------------------
# flow.sdc
# Slice constraints for the B1 metal ECO, revision B1
# ----------------------------------------------------------------------

# B1 changes metal only and no port, so it keeps the B0 constraints.
source constraints/bpa_slice_b0/flow.sdc
