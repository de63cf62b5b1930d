# ----------------------------------------------------------------------
# check.tcl
# Checks of the placed slice for continuous integration
# ----------------------------------------------------------------------

source flow/common/open.tcl
source flow/common/checks.tcl

check_constrained
check_macros {R0 MY}
check_supplies {VDD VSS}
finish_checks
