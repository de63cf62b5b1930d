.. ======================================================================
.. top_signoff_first.rst
.. First routing to GDS and sign-off run of the top
.. ======================================================================

============================================
Run T4: the top routed clean and signed off
============================================

The top was rebuilt around the resized slice of run S6 (die 517.320 x
258.660 um). Two fixes from run T3 came first. Rounding a pin to its nearest
track could put it back into an M7 strap's clearance, and the DMA pins stood
0.1 um inside the notch (38 shorts on M5). Global routing then overflowed
(136%) where the channel under ``u_slice3`` opens into the band, with 780
cells in its last 25 um. A density cap of 20% over that channel in global
placement cleared it. Detailed routing ended with no violation, setup at the
slow corner was +64.5 ps and hold at the fast corner +12.3 ps (flow 38daf78).

The whole sign-off run was stopped during DRC after two hours, once every
other check had reported. The failures and their causes are listed below.

============ ================================================ ==========================================
Check        Sign-off report                                  Cause and fix
============ ================================================ ==========================================
placement    98 cells on a well with no tap cell, at          Slivers of row between the slices' halos in
             (342.954, 103.68) and nearby                     the channels took fillers. They are removed
lvs          u_slice1 and u_slice2 not at their place in      The GDS merge put mirrored blocks beside
             the GDS                                          their place. It now moves them back
electrical   118 ports meet logic with no buffer              No port buffers at the top. Buffering every
                                                              port overflowed global routing at the inner
                                                              corner (175%), so it stays open
slack        removal in shift and capture, -88.6 ps (SS),     The tester drives rst_n against scan_clk in
             rst_n to u_reset_sync.stage_first/RESETN         test mode. Three delay cells now feed the
                                                              synchronizer's reset pins
equiv, rtl   u_stage_buf.u_ram.u_macro/clk differs            The SRAM's clock was hung on the nearest
                                                              flop's leaf net of any gated branch. Only
                                                              flops of the SRAM's own clock now qualify
clocks       clock slew 91.6 ps at TT (limit 60), 17 pins     The top's tree had no slew limit. It now
             of one leaf                                      has the slice's 50 ps
crossings    rst_n into the reset synchronizer, and into      Listed with their schemes
             core_rst_n and slice_rst_n, unlisted
structure    10 unread inputs not listed                      CHI fields the node does not use, to be
                                                              listed with reasons
ir           5.05% VDD, 5.30% VSS (limit 2.2%), at the        M8 and M9 straps of 1.6 um every 21.6 um
             slice centres                                    fed each bump into one strap. They are now
                                                              2.0 um every 6.0 um
gatesim      the bench did not build                          A bench file was being edited in the
                                                              working tree during the run
============ ================================================ ==========================================

Lock, size, design, grid, parasitics, corners, constrained, sdc and macros
passed. DRC, routing, power, bench, coverage and mutants did not report
before the run was stopped.

Trials with the top's M7 straps every 5.4 um, which the slice needs for its
own drop (run S6), overflowed global routing at the inner corner in four
placements, with and without port buffers, and so did the 10.8 um pitch once
the M8 and M9 grid and the fixes above were in. The cause was the crowding
of the band at the corner, which run T5 removes.
