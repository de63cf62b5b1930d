# ----------------------------------------------------------------------
# top.tcl
# Top flow settings of revision C0, over flow/top/settings.tcl
# ----------------------------------------------------------------------

# C0 is built from synthesis at 1.111 ns with B1's function, in A0's
# outline and pin places. Only the settings below differ from A0's.

# Spare groups at the finest pitch of whole row groups whose cells stay
# within 2% of the top's cells and cell area, and the reach that this
# count gives at 1.111 ns (floorplan section 9.2)
set spare_pitch            17.28
set spare_reach            19.6

