# ----------------------------------------------------------------------
# slice.tcl
# Slice flow settings of revision C0, over flow/slice/settings.tcl
# ----------------------------------------------------------------------

# C0 is built from synthesis at 1.111 ns with B1's function, in A0's
# outline and pin places. Only the settings below differ from A0's.

# Setup is repaired with the margin of A0's flow at the C0 clock.
set setup_margin         50

# Spare groups at the finest pitch of whole row groups whose cells stay
# within 2% of the slice's cells and cell area, and the reach that this
# count gives at 1.111 ns (floorplan section 9.2)
set spare_pitch          11.88
set spare_reach          27.0

# Straps on M5 at half A0's pitch. At 5.4 um the rails of a row that ends
# at an SRAM's west edge ran up to 4.9 um from the last strap to the SRAM's
# clock buffer, and VSS dropped 0.85% there (floorplan section 9.4).
set m5_pitch             2.700
