.. ======================================================================
.. release_1_1.rst
.. Hold repair, clock structure and release 1.1 runs
.. ======================================================================

=========================
Release 1.1 runs
=========================

Release 1.0 (commit 3d56101) spent 9,640 hold buffers in the routed top and
4,073 in the slice. The runs below cut them, measure the clock trees of
both levels and judge the result. Each build ran from synthesis with the
RTL of release 1.0. Slack is the flow's own final report, setup at SS and
hold at FF. Cells and hold buffers are from ``make cell-kinds``.

1. Hold repair
==============

Three builds changed the hold repair of both levels. Each pads only the
ends under the margin, frees the HB delay cells at the top as the slice
already did, and keeps the port budgets as locked, with minimum input and
output delays of 0.

Builds S15/T13 and S15/T14 ran flow states that were not committed as
such; the committed flow is that of S16/T15. Both used the same slice.
Build S15/T13 repaired hold to 6 ps at every stage. The slice routed with
+98.4 ps of setup and +3.5 ps of hold. The top stopped at global routing.
Its tree stage ended at +9.2 ps of setup, because delay cells on paths that
setup shares had cost setup and the stage repaired setup only ahead of
hold. The route stage then won the setup back by buffering widely.

::

    final | 15 | 8846 | 10419 | 0 | 13 | +1.3% | 28.964 | 0.0 | 0 | u_xbar.g_slice_rsp\[3\]...
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
    up to 143% near (161.9, 104.9) um.

Build S15/T14 added a setup repair after hold to the top's tree stage, and
the clock-pin change of section 2. The top routed with +91.0 ps of setup
but -2.3 ps of hold at the CHI input registers. At the global routes the
same ends had +5.6 ps, so 7.9 ps were lost to the detailed wires. The
slice lost 2.6 ps the same way (+6.1 to +3.5 ps).

Build S16/T15 derives the margin in each level's settings from two
measured parts. The first is the 6 ps that flat timing reads hold worse
than a level timed alone. The second is the loss from the global to the
detailed routes, 3 ps in the slice and 8 ps in the top. The B0 ECOs work on
routed wires and keep the first part alone. This build is the one taken,
with the clock-pin buffers of section 6 at the top.

The table below compares the routed A0 levels.

=================== =========== =========== =========== =========== =========== ===========
Figure              Slice 1.0   Slice S15   Slice S16   Top 1.0     Top T14     Top T15
=================== =========== =========== =========== =========== =========== ===========
Hold margin (ps)    10 and 6    6           9           10          6           14
Cells               40,752      37,995      38,540      42,807      35,091      36,408
Cell area (um2)     6,617.0     6,444.2     6,480.9     5,980.5     5,354.1     5,425.2
Hold buffers        4,073       1,245       1,791       9,640       1,730       2,974
Setup WNS (ps)      +67.4       +98.4       +104.9      +52.7       +91.0       +99.8
Hold WNS (ps)       +10.8       +3.5        +4.4        +8.8        -2.3        +10.1
=================== =========== =========== =========== =========== =========== ===========

Flat timing of build S16/T15 (``make flat-timing FLAT_STAGE=6_final`` and
``make flat-timing-b0``) gives setup +101.0 ps at A0 and +51.0 ps at B0,
with hold +4.4 ps and +6.2 ps. Release 1.0 had +56.0 ps, +6.0 ps and
+10.8 ps. The worst flat hold lies inside a slice, equal to the slice's
own. The B0 ECOs changed 2 of 42,037 slice instances and none of the
top's 38,220.

The hold buffers by the cell that they feed (``make hold-groups``) are
given below for the top.

========================== =========== ===========
First cell after the chain Top 1.0     Top T15
========================== =========== ===========
Registers of u_chi_rn      3,480       1,308
Registers of u_xbar        2,808       846
Registers of u_stage_buf   1,118       225
Registers of u_cfg_decoder 335         60
Registers of u_desc_table  115         32
Registers of u_dma_refill  57          8
SRAM pins                  234         296
Other logic                1,493       199
All                        9,640       2,974
========================== =========== ===========

The same for the slice is given below.

============================= =========== ===========
First cell after the chain    Slice 1.0   Slice S16
============================= =========== ===========
Registers of u_hdr            1,390       470
Registers of u_backing        828         338
SRAM pins                     700         387
Registers of u_ingress        432         289
Registers of u_acquire        273         115
Registers of u_egress         110         56
Registers of u_replay         93          41
Registers of u_cas            85          39
Registers of u_snoop          51          16
Other logic and the level     111         40
All                           4,073       1,791
============================= =========== ===========

The table of runs/hold_repair.rst section 1 listed 234 buffers under slice
input pins. The script shows that these end at the top's two SRAMs, and
no hold buffer of either build feeds a slice pin.

2. Clock pins and the mux
=========================

The tree builder gave ``clk`` and ``scan_clk`` a tree of their own down to
the clock mux, two buffers deep, which every register waited for. The top's
tree stage now drives the mux straight from the pins (commit 138a6cf). The
arrival at the slices' clock pins fell from 260.6 to 216.6 ps at SS and
from 117.7 to 105.7 ps at FF, and at the top's flops from 561.2 to
529.5 ps and from 267.5 to 263.0 ps (``make clock-latency``).

The release run then found the clock ports without a port buffer, and
section 6 puts one buffer back at each pin.

The early-to-late gap at the CHI input registers did not change. On the
hold path into ``u_chi_rn.rxsnp_addr_q[18]`` (``scripts/hold_paths.tcl``)
the budget launches at 283.2 ps and the register captures at 335.8 ps in
release 1.0 (52.6 ps), and at 266.5 and 319.5 ps in T15 (53.0 ps). The
gap follows the tree's depth at FF, which moved by 4.5 ps.

3. Clock tree trials
====================

Two trials of the slice's tree stage started from the placement of S16
and were judged after the tree, with placement parasitics. Larger leaf
clusters made the tree slower, and larger buffers made it faster but cost
setup and hold buffers. Neither is taken.

==================================== =========== =========== ===========
Figure at the tree stage             S16         S17         S18
==================================== =========== =========== ===========
Leaf clusters (sinks, diameter)      24, 40 um   32, 50 um   24, 40 um
Tree buffers                         x4, x8,     x4, x8,     x8, x12f,
                                     x12f        x12f        x16f
Mean flop arrival, SS / FF (ps)      289.3 /     306.3 /     270.2 /
                                     145.7       148.5       135.1
Setup WNS (ps)                       +79.6       +80.6       +67.3
Hold buffers of the stage            1,672       1,497       1,930
==================================== =========== =========== ===========

Trial T16 moved ``clk`` and ``scan_clk`` to the east end of the north
stretch, where the trunk to the farthest slice pin is shortest (293 um
against 353 um). It was built to GDS from the floorplan. The slice pins
were reached at 218.6 ps at SS, against 216.6 ps in T15, since the
trunk kept three stages. Setup fell to +77.5 ps and hold to +4.8 ps,
with 2,983 hold buffers, so the pins stay where they were.

4. Record
=========

``make signoff-record`` rebuilt both levels on the new constraints, whose
layouts kept the checksums of build S16/T15, and ran the slices' whole
runs. Those failed on the record check alone, since the figures had moved,
and make stopped before recording anything.

.. code-block:: text

   fail cell_area_um2: 6480.9, recorded as 6617 (within 132)
   fail exceptions: 2, recorded as 3 (within 0.02)
   fail setup_slack_ns: 0.1213, recorded as 0.07794 (within 0.026)
   fail timed_endpoints: 70299, recorded as 60771 (within 1.22e+03)

The four record runs of the target were then run as its loop gives them,
on the same build and slice runs, and the target now goes on past the
slices' verdict (commit a300341). The timed ends rose by 9,528 in the
slice and 7,738 in the top, the SE pins that the capture mode now times,
and each level's exceptions check counts one exception fewer, for a cause
that was not traced.

5. First release run
====================

The first ``make signoff SIGNOFF_FLAGS=--release``, from a fresh clone of
commit d7dd1d9 with an empty build folder, failed at the top in 4,302 s.
Both slice runs passed (S19 and S20), and both top runs (T17 and T18)
failed the electrical check alone, because the clock pins drove the clock
mux with no buffer between.

.. code-block:: text

   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk, scan_clk
   SIGNOFF FAIL bpa_top_b0 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL bpa_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

6. Port buffers at the clock pins
=================================

Build T19 replaces the two tree buffers ahead of the mux by one BUFx12f
port buffer at each clock pin (commit 06613c4), and leaves the slice
of S16 as it was. The table compares it with T15 and release 1.0.

================================== =========== =========== ===========
Figure                             Top 1.0     Top T15     Top T19
================================== =========== =========== ===========
Slice clock pins, SS / FF (ps)     260.6 /     216.6 /     236.9 /
                                   117.7       105.7       117.6
Top flops, SS / FF (ps)            561.2 /     529.5 /     550.2 /
                                   267.5       263.0       275.2
CHI input hold gap, FF (ps)        52.6        53.0        51.2
Cells                              42,807      36,408      36,378
Hold buffers                       9,640       2,974       2,940
Setup / hold WNS, flow (ps)        +52.7 /     +99.8 /     +92.8 /
                                   +8.8        +10.1       +10.9
Flat setup A0 / B0 (ps)            +56.0 /     +101.0 /    +104.9 /
                                   +6.0        +51.0       +54.9
Flat hold A0 / B0 (ps)             +10.8 /     +4.4 /      +4.4 /
                                   +10.8       +6.2        +6.8
================================== =========== =========== ===========

The port buffer gives back 20 of the 44 ps that T15 had won at the slice
pins at SS, and at FF the top's flops are now clocked 7.7 ps later than in
release 1.0. The electrical check of the top passed on T19, 19 of 19 items.
The B0 ECO changed no instance of the top.

7. Release run
==============

Release 1.1 is commit 1d48d09. ``make signoff SIGNOFF_FLAGS=--release``
ran once, from a fresh clone of that commit with an empty build folder,
and built both levels from synthesis. It passed in 4,085 s. Its routed
DEFs of both levels have the checksums of builds S16 and T19.

.. code-block:: text

   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpa_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off: every level and check passed

The table gives the main figures of the release runs.

============ ======= ======== ======== ============== ======== ============
Run          Period  Setup    Hold     IR VDD / VSS   Power    Verdict
============ ======= ======== ======== ============== ======== ============
S21 slice A0 1.30 ns +121.3   +1.4 ps  0.69% / 0.75%  85.0 mW  PASS
                     ps
S22 slice B0 1.25 ns +71.3 ps +6.0 ps  0.72% / 0.78%  86.9 mW  PASS
T20 top A0   1.30 ns +113.4   +10.3 ps 1.51% / 1.67%  359.2 mW PASS
                     ps
T21 top B0   1.25 ns +63.4 ps +10.3 ps 1.55% / 1.70%  367.3 mW PASS
============ ======= ======== ======== ============== ======== ============

At both slice runs, coverage is 100% of lines and 99.5% of branches, and
the mutant check catches 28 of 30 and 18 of 20. At both top runs,
coverage is 99.7% of lines and 99.3% of branches, and the mutant check
catches 29 of 30 and 18 of 20. The project's checks of ``make signoff``
passed: 10 of 10 slice and 43 of 43 top floorplan and scan checks, the
scan shift of 8 chains (9,110 flops) in the slice and of 36 chains (44,160
flops) in the top on the A0 and B0 netlists, the SLVT share of all four
databases (0.2% in the slice, 0.5% in the top), the four-state reset check
and both flat timing runs (A0 setup +104.9 ps and hold +4.4 ps, B0 setup
+54.9 ps and hold +6.8 ps).

The slice's A0 hold at FF is +1.4 ps at sign-off, where the flow's final
report read +4.4 ps. The derived margin covered flat timing and the loss to
the detailed wires, but not the 3 ps by which sign-off's extraction reads
this slice's worst hold end below the flow's. The B0 ECO repairs to 6 ps on
the routed wires, and the B0 slice has +6.0 ps.

8. Hand-off
===========

``make handoff`` and ``make eco-report`` ran in the release checkout at
commit 1d48d09 after the release run. Each of the four
hand-off folders holds its manifest with that commit (15, 19, 13 and 17
files for the slice, slice B0, top and top B0). The ECO report gives the
B0 rounds below.

.. code-block:: text

   Level        Round   Start Added      Changed         Limit Netlist proof     Sign-off
   bpa_slice_b0 6_final 42037 2 (0.005%) 2 (0.005%) PASS 4%    pass (equivalent) PASS, setup +71.3 ps, hold +6.0 ps
   bpa_top_b0   6_final 38190 0 (0.000%) 0 (0.000%) PASS 4%    pass (equivalent) PASS, setup +63.4 ps, hold +10.3 ps
