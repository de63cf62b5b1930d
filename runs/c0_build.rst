.. ======================================================================
.. c0_build.rst
.. Revision C0 at both levels, from synthesis to sign-off
.. ======================================================================

==============================================
Revision C0 at both levels, first builds
==============================================

1. First build
==============

C0 was synthesized from B1's RTL at 1.111 ns and laid out with the A0
scripts and the settings of ``flow/c0``, in the working tree on top of
commit 50b3f42. Synthesis reported the slice met with 3 ps to spare by its
layout estimate (31,891 cells, 9,111 registers) and the top missed by
11 ps on the reset synchronizer's path to ``chi_rxlinkactiveack``, which
layout closed. The table gives the flow's own figures of the first
layouts (S29, T28), each stage in about a minute.

================= ============ ============ ============ ============
Figure            Slice, place Slice, final Top, place   Top, final
================= ============ ============ ============ ============
Setup, SS         +67.2 ps     +67.6 ps     -20.1 ps     +22.2 ps
Hold, FF          -3.1 ps      +5.1 ps      not repaired +4.6 ps
Cell area         6,272.6 um2  6,702.1 um2  n/a          5,520.1 um2
SLVT cells        9.6%         3.7%         n/a          n/a
================= ============ ============ ============ ============

Flat timing of the first C0 top with its four slices (``make
flat-timing-c0``) gave +9.0 ps of setup and +5.1 ps of hold in func, and
+0.6 ps of hold in capture at SS, all within the limit. The whole sign-off
run of the first slice (S29) passed every check but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2376 s
           fail drop/VSS: 0.84529 % (at most 0.8), 5.92 mV at clkbuf_sram_2 (150.363, 69.12)

The worst VSS nodes were all M1 row ends beside the west edge of an SRAM,
at y = 69.12 and 97.20 um. There a row ends 4.9 um past the last M5 strap
(pitch 5.4 um, offset 0.3 um), and the SRAM's clock buffer stands at the
end of the row. The drop across the whole slice grew with the distance
from the nearest strap, to 5.9 mV at 4.5 to 4.8 um.

2. Spare pitch
==============

Each level's spare pitch was set one row pair finer and placed again, to
show that the pitch taken is the finest within 2% (S30 and T29). Both
finer pitches stopped the placement stage:

.. code-block:: text

   spares: FAIL: 105 groups, 735 spare cells (2.029% of cells, 1.437% of area, at most 2%), farthest register 24.95 um (at most 27)
   spares: FAIL: 110 groups, 770 spare cells (2.078% of cells, 1.659% of area, at most 2%), farthest register 18.63 um (at most 19.6)

The slice keeps 11.88 um and the top 17.28 um ("Paulownia-BPA
floorplan", section 9.2).

3. Planned trunk
================

A trunk script placed root buffers from the clock mux to the split that
minimizes the longest way to a slice clock pin, and moved every sink of
the mux to the split. Built on the first C0 top's placement, it was
tried in two ways (T30, T31).

With the tree builder given only the split net and the nets behind the
14 clock gates (T30), the gated branches were built apart and not
balanced against the rest. After the tree stage the top's registers
reached 783 ps at SS against 542 ps, with -7.4 ps of hold and -266 ps of
hold TNS left after repair.

With the builder tracing the clock from the port as before (T31), it kept
the trunk, added one root buffer ahead of it and built its tree below the
split. The top was taken to the routed stage and timed flat.

=================================== ================= =================
Figure                              T28, builder      T31, trunk
=================================== ================= =================
Slice clock pins, mean (spread), SS 224.1 (12.3) ps   269.8 (3.3) ps
Top registers, mean, SS             531.7 ps          574.1 ps
Common pin, slice-to-top paths      clkbuf_2_0__f     clkbuf_trunk_2
Credit, worst slice-to-top setup    28.3 ps           34.2 ps
Flat setup, func                    +9.0 ps           +15.6 ps
Flat setup, boundary                +73.1 ps          +58.0 ps
Flat hold, shift and capture, SS    +0.6 ps           -6.8 ps
Top's flow, final setup / hold      +22.2 / +4.6 ps   +7.1 / +7.1 ps
=================================== ================= =================

The hold miss of T31 lies on ``rst_n`` into ``core_rst_n`` in the test
modes. Flat timing takes the port budget from the mean arrival of every
register, the slices' earlier ones included, so it launches ``rst_n``
earlier than the top's own timing does, and the trunk's later top
registers turned that gap into a miss:

.. code-block:: text

   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: core_rst_n$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk)
            583.27   data arrival time
            590.07   data required time
             -6.80   slack (VIOLATED)

The trunk gained 5.9 ps of credit on the boundary paths but added 46 ps
to the slice pins and 42 ps to the top's registers, and it would need a
hold fix on ``rst_n``. It is not taken, and C0 is built with the
builder's tree. The trunk script and its settings are kept in commit
152db89, and ``top_planned_trunk`` stays open.

4. Slice grid
=============

The slice's M5 straps were set at 2.7 um, half of A0's pitch, with the
same width and offset, and the slice was built again (S31). Its IR check
alone (``signoff run --only ir``) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1162 s
   drop/VDD: 0.38743 % (at most 0.8), 2.71 mV at clkbuf_sram_7 (31.185, 68.85)
   drop/VSS: 0.44029 % (at most 0.8), 3.08 mV at u_line.g_column[5].u_ram.u_macro (156.298, 57.12)

The finer grid moved the north pins, which keep off the straps, and cost
the slice some setup in the flow.

============================ ================ ================
Figure                       S29, 5.4 um      S31, 2.7 um
============================ ================ ================
VDD / VSS drop               0.781% / 0.845%  0.387% / 0.440%
Flow setup, final            +67.6 ps         +50.9 ps
Flow hold, final             +5.1 ps          +6.6 ps
Cell area, routed            6,600 um2        6,560 um2
Utilization, routed          53.2%            52.9%
Hold buffers                 1,581            1,593
Spare groups                 93               95
Global route overflow        0, 2 edges full  1 track, 1 edge
Routing violations           0                0
============================ ================ ================

The S29 VDD figure was read from its ``VDD.voltage.csv`` at 0.7 V, as the
check reports only a failing item's figure. The placement check of S31
then failed on the spare cells' supply pins, which the groups left on no
net (``CHECK FAIL: 1330 supply pins unconnected``). Placement now joins
them to the supplies as it adds them, and the check passes.

5. Hold ECO of the top
======================

The top was built again against the S31 slice (T32). Its flow reported
+16.8 ps of setup and +2.9 ps of hold, and flat timing with four S31
slices failed on one end:

.. code-block:: text

   FAIL func slow hold, flat: -5.5 ps
   FAIL shift slow hold, flat: -6.7 ps
   FAIL capture slow hold, flat: -6.7 ps

All three are ``chi_rxrsp_flit[0]`` into ``u_chi_rn.rxrsp_head_q[0]``,
whose hold at SS is +26.9 ps in the top's own timing. The ECO stage
``7_eco`` put one HB1xp67 ahead of its D pin on the routed database and
routed the two changed nets again, with no routing violation:

.. code-block:: text

   eco: HB1xp67_ASAP7_75t_R ahead of u_chi_rn.rxrsp_head_q[0]$_DFF_P_/D, hold -6.7 ps in flat timing, 9.7 ps short of the margin
   eco: PASS: 1 of 39240 instances changed (0.003%, at most 4%), 0 macros moved, 0 supply, pin and outline shapes changed

==================================== ============ ============
Flat timing, worst                   T32          T32 with ECO
==================================== ============ ============
Setup, func                          +20.0 ps     +20.0 ps
Hold, func, SS / FF                  -5.5 / +1.7  +10.3 / +4.6
Hold, shift and capture, SS / FF     -6.7 / +0.8  +9.0 / +3.7
==================================== ============ ============

The ECO's netlist was proven equal to the routed one that it read, and the
checks of both C0 levels passed on the ECO layouts: scan shift (9,111
flops on the slice's chains with 95 spare flops off them), SLVT share
(8.1% in the slice, 3.7% at the top), the floorplan targets and the
slice's utilization after placement, clock tree and routing (49.8%,
52.7%, 52.9%).

6. Not checked
==============

The trunk trials were taken to flat timing only, without a sign-off run.
The 11.34 um and 16.74 um spare pitches were placed once each and not
taken further. The IR check of S31 ran alone, and its whole sign-off run
was stopped after its slack, corners and crossings checks had passed, so
that the record runs could take the cores.
