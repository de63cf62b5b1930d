# ----------------------------------------------------------------------
# views.sdc
# Top constraints for the B1 timing views, revision B1
# ----------------------------------------------------------------------

# B1 changes metal only and no port, so it keeps the B0 constraints.
source constraints/bpa_top_b0/views.sdc
