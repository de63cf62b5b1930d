# ----------------------------------------------------------------------
# interface.sdc
# Top port budgets by interface, revision C0
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Budget derivation
# ----------------------------------------------------------------------
# The A0 budgets are times outside the block, set by where each neighbour
# stands, and stay at C0: 680 ps for the CHI port, 500 ps for the
# receive-queue, recycle and DMA ports and 625 ps for the configuration
# stream. They count from the mean clock arrival at the port registers,
# while a register's own clock path is derated by 5%, 27.5 ps at the
# top's insertion of 550 ps. A port path inside the top then keeps
# 1111 - 680 - 39 - 27.5 = 364.5, about 365 ps for CHI, 545 ps for the
# clients, recycle and DMA and 420 ps for configuration (specification
# section 16). The tester's ports take a fifth of the period, 222 ps, as
# the A0 file computes from the period.
#
# The slices take their own C0 split, 555 ps outside each slice port and
# 250 ps on each slice's rst_n from its register at the pin corner. The
# top times the paths to and from the slices against the C0 slice's
# timing views, and flat timing checks both shares together.

source constraints/bpa_top/interface.sdc
