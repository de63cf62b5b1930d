.. ======================================================================
.. c0_clock.rst
.. Clock reconvergence credit of flat paths, C0 against B1
.. ======================================================================

============================================================
Clock reconvergence pessimism of flat paths, C0 against B1
============================================================

1. Run
======

Both revisions were timed flat in functional mode: the routed top netlist
with its four slice copies, each copy with the slice's own parasitics, and
the 5% cell and net derate of both levels as in the flat timing. ``make
clock-pessimism-c0`` runs ``scripts/clock_pessimism.tcl`` in the layout
tool once per revision, on four threads and in about 30 s each, and prints
the comparison with ``scripts/clock_pessimism.py``. The inputs were the
6_final netlists and parasitics of bpa_top_b1, bpa_slice_b1, bpa_top_c0
and bpa_slice_c0, built from the working tree on top of 50b3f42, with the
B1 constraints (1.25 ns) and the C0 constraints (1.111 ns).

Three sets of 20 paths, one per endpoint, are kept for setup at the slow
corner and for hold at the fast one: the worst register paths of the whole
design, the worst from a slice register to a top register, and the worst
from a top register into a slice. Endpoints are register and SRAM input
pins, and paths from ports are left out. For each path the table holds the
slack, the clock arrival at both registers, the credit that the timer
applied (the ``clock reconvergence pessimism`` line of a full clock
report), the common pin of the two clock paths and the derate charged past
that pin. The common pin is the last pin that both clock paths of the
timer's JSON report share. The derate past it is the late delay of the
launch branch less its delay without derates, plus the delay of the
capture branch without derates less its early delay, from a second timing
of the same paths after ``unset_timing_derate``. On all 240 paths the late
and early arrivals at the common pin differ by the credit to within 0.1
ps.

2. Results
==========

The table below sums up each set. Slack is the worst of the set, the
credit is given as median and largest, and the derate past the common pin
as its range. All figures are in ps.

================= ======== =========== =========== ======== =========== ===========
Set               B1 slack B1 credit   B1 derate   C0 slack C0 credit   C0 derate
================= ======== =========== =========== ======== =========== ===========
Setup, worst      +42.4    45.6 / 45.9 18.6 - 19.2 +67.6    45.8 / 59.1 9.9 - 32.5
Setup, slice-top  +107.6   29.1 / 29.1 32.9 - 33.4 +73.1    28.3 / 28.3 31.9 - 32.6
Setup, top-slice  +196.2   29.1 / 29.1 32.7 - 33.8 +143.6   28.3 / 28.3 32.0 - 33.5
Hold, worst       +6.9     28.6 / 38.5 5.4 - 11.5  +5.1     27.1 / 28.4 10.8 - 11.6
Hold, slice-top   +10.7    17.1 / 17.1 19.3 - 19.5 +28.2    16.4 / 16.4 18.5 - 18.8
Hold, top-slice   +69.5    17.1 / 17.1 20.4 - 20.9 +68.8    16.4 / 16.4 18.9 - 19.6
================= ======== =========== =========== ======== =========== ===========

The 20 worst setup paths of each revision are listed below by rank. All 20
of B1 lie inside one slice copy, the same four paths in each copy. C0 has
19 inside a slice and one from a slice to the top at rank 9 (+73.1 ps),
whose credit of 28.3 ps is 17 ps below that of the slice paths around it.

==== ======== ====== ============================ ======== ====== ============================
Rank B1 slack Credit B1 common pin                C0 slack Credit C0 common pin
==== ======== ====== ============================ ======== ====== ============================
1    +42.4    44.4   u_slice1/clkbuf_1_0_0_clk/Y  +67.6    45.3   u_slice1/clkbuf_1_0__f_clk/Y
2    +42.4    45.9   u_slice2/clkbuf_1_0_0_clk/Y  +67.6    45.5   u_slice0/clkbuf_1_0__f_clk/Y
3    +42.4    45.4   u_slice0/clkbuf_1_0_0_clk/Y  +67.6    46.1   u_slice2/clkbuf_1_0__f_clk/Y
4    +42.4    45.8   u_slice3/clkbuf_1_0_0_clk/Y  +67.6    44.5   u_slice3/clkbuf_1_0__f_clk/Y
5    +46.1    44.4   u_slice1/clkbuf_1_0_0_clk/Y  +67.8    45.3   u_slice1/clkbuf_1_0__f_clk/Y
6    +46.1    45.9   u_slice2/clkbuf_1_0_0_clk/Y  +67.8    45.5   u_slice0/clkbuf_1_0__f_clk/Y
7    +46.1    45.4   u_slice0/clkbuf_1_0_0_clk/Y  +67.8    46.1   u_slice2/clkbuf_1_0__f_clk/Y
8    +46.1    45.8   u_slice3/clkbuf_1_0_0_clk/Y  +67.8    44.5   u_slice3/clkbuf_1_0__f_clk/Y
9    +47.4    45.8   u_slice3/clkbuf_1_0_0_clk/Y  +73.1    28.3   clkbuf_2_0__f__09048_/Y
10   +47.4    45.4   u_slice0/clkbuf_1_0_0_clk/Y  +73.5    58.3   u_slice1/clkbuf_leaf_13_clk/Y
11   +47.4    45.9   u_slice2/clkbuf_1_0_0_clk/Y  +73.5    57.5   u_slice3/clkbuf_leaf_13_clk/Y
12   +47.4    44.4   u_slice1/clkbuf_1_0_0_clk/Y  +73.5    59.1   u_slice2/clkbuf_leaf_13_clk/Y
13   +49.0    45.8   u_slice3/clkbuf_1_0_0_clk/Y  +73.5    58.5   u_slice0/clkbuf_leaf_13_clk/Y
14   +49.0    45.4   u_slice0/clkbuf_1_0_0_clk/Y  +75.0    46.1   u_slice2/clkbuf_1_0__f_clk/Y
15   +49.0    45.9   u_slice2/clkbuf_1_0_0_clk/Y  +75.0    45.3   u_slice1/clkbuf_1_0__f_clk/Y
16   +49.0    44.4   u_slice1/clkbuf_1_0_0_clk/Y  +75.0    44.5   u_slice3/clkbuf_1_0__f_clk/Y
17   +49.7    44.4   u_slice1/clkbuf_1_0_0_clk/Y  +75.0    45.5   u_slice0/clkbuf_1_0__f_clk/Y
18   +49.7    45.9   u_slice2/clkbuf_1_0_0_clk/Y  +75.4    52.3   u_slice2/clkbuf_leaf_0_clk/Y
19   +49.7    45.4   u_slice0/clkbuf_1_0_0_clk/Y  +75.4    50.7   u_slice3/clkbuf_leaf_0_clk/Y
20   +49.7    45.8   u_slice3/clkbuf_1_0_0_clk/Y  +75.4    51.8   u_slice0/clkbuf_leaf_0_clk/Y
==== ======== ====== ============================ ======== ====== ============================

3. Common point of paths between slice and top
==============================================

Every path between a slice and the top, in either direction, setup and
hold, in both revisions, has its common pin at the output of the top
tree's second-level buffer ``clkbuf_2_0__f`` (of net ``_09046_`` in B1 and
``_09048_`` in C0). The four slices' clock pins hang from leaf buffers
driven by that buffer (in C0, ``u_slice0`` and ``u_slice1`` share one),
and the top's registers from its deeper levels. The C0 report of the worst
path from a slice to the top shows where the two clock paths part:

.. code-block:: text

     72.22  170.85 ^ clkbuf_2_0__f__09048_/Y (BUFx8_ASAP7_75t_L)
     36.88  257.44 ^ u_slice2/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
      0.62  505.35 ^ u_slice2/u_egress.push_rd[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     64.19 1253.56 ^ clkbuf_2_0__f__09048_/Y (BUFx8_ASAP7_75t_L)
      0.78 1566.89 ^ u_xbar.g_slice_rsp[1].u_push_queue.fill[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -39.00 1527.89   clock uncertainty
     28.29 1556.17   clock reconvergence pessimism
             73.11   slack (MET)

The common part ends at 170.8 ps of the launch's 505.4 ps, so about two
thirds of each clock path are derated without credit: the slice's feed
leaf, the slice's own tree of some 250 ps and the top's levels below the
branch. This is 32 to 34 ps of setup derate past the common pin on these
paths, against 18 to 19 ps on the slice paths whose common pin is the
slice tree's first-level buffer at about 300 ps, and 10 to 14 ps where it
lies deeper. The credit of the common part is the same on all paths
between slice and top: 29.1 ps in B1 and 28.3 ps in C0 for setup, 17.1 and
16.4 ps for hold. The C0 top reaches the branch 7 ps earlier (170.8
against 178.2 ps late).

Of the setup credit, 12.7 ps in B1 and 12.6 ps in C0 remain in the second
timing, without derates. ``clk`` enters the test clock mux (``_26941_`` in
B1, ``_27164_`` in C0) on two pins, and the launch takes the late arc from
C2 while the capture takes the early one from B2. The two paths meet again
at the mux output, and the difference of the two arcs is credited with the
derate of the common part.

4. Not checked
==============

The shift and capture modes and the typical corner were not timed. The
clock gates are not registers to the timer, so their enable checks are
outside the sets, and paths between two slice copies have no set of their
own. The arrivals come from the timer's JSON report, which gives four
digits, so the derate past the common pin is good to about 0.2 ps. The
comparison script was seen to fail on a truncated C0 table
(``c0_truncated.tsv:21: 13 fields, 16 expected``), on a missing table and
on a table whose arrivals at a common pin had been shifted by 3 ps.
