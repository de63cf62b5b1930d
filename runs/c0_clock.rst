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
routed netlists and parasitics of bpa_top_b1 and bpa_slice_b1 (6_final)
and of bpa_top_c0 (7_eco, after its hold ECO) and bpa_slice_c0 (6_final,
with its M5 straps at 2.7 um), built from commit 8a352e0, with the B1
constraints (1.25 ns) and the C0 constraints (1.111 ns). The first C0
layouts, with A0's slice grid and no ECO, gave credits within 4 ps of
these.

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
Setup, worst      +42.4    45.6 / 45.9 18.6 - 19.2 +49.8    62.6 / 62.6 9.0 - 12.0
Setup, slice-top  +107.6   29.1 / 29.1 32.9 - 33.4 +87.9    31.6 / 31.6 31.9 - 32.8
Setup, top-slice  +196.2   29.1 / 29.1 32.7 - 33.8 +160.8   31.6 / 31.6 31.6 - 32.7
Hold, worst       +6.9     28.6 / 38.5 5.4 - 11.5  +6.6     31.5 / 38.3 6.0 - 10.6
Hold, slice-top   +10.7    17.1 / 17.1 19.3 - 19.5 +21.4    18.9 / 18.9 18.6 - 18.8
Hold, top-slice   +69.5    17.1 / 17.1 20.4 - 20.9 +56.0    18.9 / 18.9 19.8 - 20.6
================= ======== =========== =========== ======== =========== ===========

All 20 worst setup paths of B1 lie inside one slice copy, the same four
paths in each copy, with their common pin at the slice tree's first-level
buffer (``u_slice<k>/clkbuf_1_0_0_clk``) and 44 to 46 ps of credit. Of
C0's 20, 16 lie inside the top, from ``u_chi_rn``'s transaction pool to its
snoop state and neighbours (+49.8 to +86.5 ps), with their common pin deep
in the top's tree and 57.8 to 62.6 ps of credit, and four inside a slice
(+82.2 ps, 60 to 62 ps of credit). No path between a slice and the top is
among them in either revision.

3. Common point of paths between slice and top
==============================================

Every path between a slice and the top, in either direction, setup and
hold, in both revisions, has its common pin at the output of the top
tree's second-level buffer ``clkbuf_2_0__f`` (of net ``_09046_`` in B1 and
``_09048_`` in C0). The four slices' clock pins hang from leaf buffers
driven by that buffer, and the top's registers from its deeper levels. The
C0 report of the worst path from a slice to the top shows where the two
clock paths part:

.. code-block:: text

     69.08  204.20 ^ clkbuf_2_0__f__09048_/Y (BUFx16f_ASAP7_75t_L)
     37.70  300.85 ^ u_slice3/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
      0.80  548.61 ^ u_slice3/u_egress.push_rd[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     61.01 1283.63 ^ clkbuf_2_0__f__09048_/Y (BUFx16f_ASAP7_75t_L)
      0.93 1591.84 ^ u_xbar.g_slice_rsp[0].u_push_queue.fill[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -39.00 1552.84   clock uncertainty
     31.56 1584.41   clock reconvergence pessimism
             87.94   slack (MET)

The common part ends at 204.2 ps of the launch's 548.6 ps, so about three
fifths of each clock path are derated without credit: the slice's feed
leaf, the slice's own tree of some 250 ps and the top's levels below the
branch. This is 32 to 33 ps of setup derate past the common pin on these
paths. The credit of the common part is the same on all paths between
slice and top: 29.1 ps in B1 and 31.6 ps in C0 for setup, 17.1 and 18.9 ps
for hold. The C0 top reaches the branch later than B1's (204.2 against
178.2 ps late), which gives the 2.5 ps more credit, and its boundary paths
keep +87.9 ps of setup at 1.111 ns.

Of the setup credit, 12.7 ps in B1 and 12.6 ps in the first C0 layouts
remained in the second timing, without derates. ``clk`` enters the test clock mux (``_26941_`` in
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
