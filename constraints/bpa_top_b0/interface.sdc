# ----------------------------------------------------------------------
# interface.sdc
# Top port budgets by interface, revision B0
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Budget derivation
# ----------------------------------------------------------------------
# The A0 budgets are times outside the block, set by where each neighbour
# stands, and stay at B0: 680 ps for the CHI port, 500 ps for the
# receive-queue, recycle and DMA ports and 625 ps for the configuration
# stream. A port path inside the top keeps the period less that time and
# the setup uncertainty, 1250 - 680 - 39 = 531 ps for CHI (A0: 581), 711
# ps for the clients, recycle and DMA (761) and 586 ps for configuration
# (636). The tester's ports take a fifth of the period, 250 ps (260), as
# the A0 file computes from the period.
#
# The slices keep their own B0 split, 625 ps outside each slice port and
# 250 ps on each slice's rst_n from its register at the pin corner. The
# top times the paths to and from the slices against the B0 slice's
# timing views, and flat timing checks both shares together.

source constraints/bpa_top/interface.sdc
