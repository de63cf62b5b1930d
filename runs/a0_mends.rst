.. ======================================================================
.. a0_mends.rst
.. Record of the mended A0 and B0 layouts
.. ======================================================================

=============================================
Paulownia-BPA function mends in A0 and B0
=============================================

1. Cause
========

A0 and B0 kept six defects of the function, shown at the ports of
``bpa_top``: the CHI link request falling while flits were owed, a refill
row lost by a pool enabled again around its writeback read, the refill
scan skipping the pool after a raised one, a stray ``rcy_last`` doubling a
request that waits in the top, a line acquired for an operation already
answered DISABLED, and a request raised in cycle D+2 of a refill for a pool
that is not below its mark. B1 mended the first and the last in metal, and
C0 all six from its own synthesis at 1.111 ns. The slice mends had missed
1.25 ns on B0's spare cells, and the top's needed more flops than B0
spared (``runs/b1_metal.rst``, sections 5 and 6), so no netlist in the line
of A0 and B0 carried them.

2. Change
=========

``rtl/`` now holds the RTL of B1's refill evaluation and link deactivation
and the four mends of C0, and A0 is laid out again from synthesis at
1.30 ns with it. B0 is made from the routed A0 databases by the timing ECO
round, as before. The descriptor reserved-bit check stays C0's alone
(``eco/c0/rtl.patch``), and C0's RTL copies are byte-identical to those
of its layouts of commit 96f7edd (checked with ``diff -r`` against the
copies that the patches of commit 4ea13e7 give).

The bench and model in ``tb/`` and ``model/`` are locked, so the cases and
model rules of the mended function are ``tb/mends.patch``, and
``tb/mend_tests.patch`` runs each directed case as a test of its own
(``make bench-mends``). Two cases changed there. ``case_link_snoop_data``
now sets the home node's snoop opcode mix to 0, so that its snoop is the
SnpUnique of the defect's description rather than a random opcode in 40%
of seeds. ``case_refill_only_row`` is new: a pool with count 4, one row and
mark 11, and a pop swept over the 48 offsets of the slice's scan so that
one offset puts the pool's read in cycle D+2 of the refill that it starts.

A0's constraints now read the SRAM check derate (``constraints/sram``) in
every mode, the flow's included, and the checksum check of the A0 DEFs
against release 1.1 is gone. B1 is no longer delivered. Its configurations
and targets left the build, and its scripts and patches stay in the tree,
where they run at commit 4ea13e7.

3. Directed cases before and after
==================================

``make bench-mends`` ran the eleven tests on ``rtl/`` and, with
``BENCH_RTL`` naming the RTL of commit 4ea13e7, on A0's RTL before the
mends. Every test passes on ``rtl/``, on the C0 sources at 1.111 ns as
well, and fails on the RTL before the mends. A line of each
defect's own check is given.

============================== ====== =====================================================================
Test                           Defect Failure on the RTL before the mends
============================== ====== =====================================================================
mend_link_snoop_data           1      transmit link request lowered with snoop TxnID 151 of line 168
                                      taken in RUN and not answered
mend_link_writeback            1      transmit link request lowered with WriteBackFull TxnID 0 of line
                                      30 still open
mend_link_snoop_taken          1      snoop TxnID 170 of pool 178, taken in RUN 2 cycles after the
                                      write of link_enable 0 was taken, left unanswered when the link
                                      stopped
mend_enable_around_fill        2      pool 161 enabled 3 cycles after its fill holds 3 handles in its
                                      line and 1 rows, 11 handles in all, but 19 were stored
mend_refill_neighbours         3      pool 13 got 0 refill requests in 4000 cycles, its neighbours 12
                                      and 14 got 80 and 80
mend_refill_stray_last         4      pool 40 raised 2 refill requests after a last transfer of handle
                                      0 answered while its request waited, expected 1
mend_enable_no_acquire         5      pool 222 enabled with no operation sent acquired its line, 1
                                      ReadUnique after its pop was answered DISABLED in round 0
mend_desc_write_while_parked   5      only the link checks of defect 1 (see below)
mend_refill_in_flight          6      pool 103, 19 to 21 handles against mark 16, raised 4 refill
                                      requests in 100 refills
mend_refill_depth_first        6      pool 37 raised a refill request ... its read in cycle D+2 of the
                                      refill took depth 1 and count 3, 11 handles against mark 16
mend_refill_only_row           6      pool 101 raised a refill request ... its read in cycle D+2 of the
                                      refill took depth 0 and count 3, 3 handles against mark 11
============================== ====== =====================================================================

``mend_desc_write_while_parked`` guards the need-flag mend against clearing
the flag on every descriptor write, so it cannot fail at its own check
before the mend. Built on RTL with that mend widened to every descriptor
write, it alone fails. The link check of defect 1 fires at every writeback
of the RTL before the mends, so in the tests of defects 2 and 5 its line
comes first and the defect's own follows. Each mend was also taken out
alone from a copy of ``rtl/``, and each copy failed only its own defect's
tests, apart from the copy without the link mend, which failed the link
check in the tests of defects 2 and 5 too. These copies were built outside
the tree and are not kept. Seeds 2 to 6 gave the same verdicts.

4. A0 layout
============

The flow's own figures of the routed A0 levels (``reports/6_final`` of
each level) are below, with B0's after its ECO round.

====================== ============ ============ ============ ============
Figure                 Slice A0     Top A0       Slice B0     Top B0
====================== ============ ============ ============ ============
Setup, SS (ps)         +157.8       +42.9        +112.1       +6.0
Hold, FF (ps)          +5.1         +10.6        +6.4         +10.6
Cells, no taps         38,418       37,963       38,976       38,642
SLVT share             7.2%         0.2%         7.1%         0.2%
====================== ============ ============ ============ ============

Flat timing of the first routed top with its four slices read hold
-20.5 ps at SS and -7.2 ps at FF at 47 of the top's input registers, of the
CHI, recycle, configuration and client ports, while the top's own timing
read +33.3 and +10.6 ps. The port budgets count from the mean clock
arrival of every register, and flat that mean moves to the slices'
registers, which the tree clocks earlier than the top's. The worst path:

.. code-block:: text

   Startpoint: rcy_pool[0] (input port clocked by clk)
   Endpoint: u_xbar.u_recycle_in.spare_data[0]$_DFFE_PP_
    456.27 ^ u_slice1/u_backing.g_link[104].link[0]$_SDFF_PP0_/CLK   (reference)
    593.39   data arrival time
    591.13 ^ u_xbar.u_recycle_in.spare_data[0]$_DFFE_PP_/CLK
    612.74   data required time
    -19.35   slack (VIOLATED)

The top's routed stage is now ``6_routed``, and ``6_final`` puts a delay
cell ahead of each top end under 3 ps of flat hold in any mode
(``flow/eco/top_hold.tcl``, as C0's hold ECO did): 175 cells, 0.44% of the
instances, with the top's setup unchanged.

================================ ========== ========== ========== ==========
Flat timing (ps)                 Setup      Hold       Setup      Hold
                                 A0         A0         B0         B0
================================ ========== ========== ========== ==========
Before the hold stage            +69.0      -20.5      +19.0      -20.5
After it                         +69.0      +2.6       +19.0      +2.6
================================ ========== ========== ========== ==========

The B0 round on the new A0 databases added the spare groups (553 cells in
the slice, 679 at the top) and five repair buffers in the slice, and
resized two cells of the top, one by a threshold swap, to take the top from
-7.1 ps at 1.25 ns to +6.0 ps. It changed 1.331% of the slice's instances
and 1.712% of the top's, against 4% (``make eco-report``):

.. code-block:: text

   Level        Round   Start Added        Resized    Vt swaps   Spares       Changed           Netlist proof
   bpa_slice_b0 6_final 41915 558 (1.331%) 0 (0.000%) 0 (0.000%) 553 (1.319%) 558 (1.331%) PASS pass (equivalent)
   bpa_top_b0   6_final 39775 679 (1.707%) 2 (0.005%) 1 (0.003%) 679 (1.707%) 681 (1.712%) PASS pass (equivalent)

The slice's SLVT share rose from 0.2% in release 1.1 to 7.2%. The layout
was not asked to keep it low, and it stays far under the 32% limit.

5. Sign-off
===========

Each configuration was judged by one whole run of the sign-off command, one
at a time, after a record run (``--record --only
bench,size,placement,routing,slack,power,constrained,exceptions``) had
written its figures to ``runs/signoff.csv``. The slices' whole runs came
first, so that each top's power counts its four slices and its levels check
finds them passed. Slack is the worst over the corners.

===== ================ =============== ========= ========= ======= ======== =============== =============
Run   Configuration    Verdict         Setup     Hold      IR drop Power    Coverage        Mutants
===== ================ =============== ========= ========= ======= ======== =============== =============
S43   bpa_slice (A0)   PASS, 29        +176.7    +3.5      0.72%   85.0     100.0%, 99.5%   100.0%, 95.0%
S44   bpa_slice_b0     PASS, 30        +126.9    +4.9      0.75%   86.9     100.0%, 99.5%   100.0%, 95.0%
T43   bpa_top (A0)     PASS, 30        +66.0     +8.8      1.67%   359.5    99.7%, 99.3%    96.7%, 90.0%
T44   bpa_top_b0       PASS, 31        +27.5     +8.8      1.71%   367.6    99.7%, 99.3%    96.7%, 90.0%
===== ================ =============== ========= ========= ======= ======== =============== =============

.. code-block:: text

   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpa_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

   bpa_top_b0 (T44):
   PASS  slack        69 of 69 items passed, 147 s
   PASS  frozen       6 of 6 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  levels       1 of 1 items passed, 0 s

C0 was then built again from synthesis with the same bench copies and its
descriptor check (commit 7e51bf9). Its RTL copies are byte-identical to
those of commit 96f7edd, and it gave the same cells (39,269 and 38,385)
and flat timing (+21.4 ps setup, +5.9 ps hold) as the layouts of that
commit. Its record runs and whole runs followed in the same order.

===== ================ =============== ========= ========= ======= ======== =============== =============
Run   Configuration    Verdict         Setup     Hold      IR drop Power    Coverage        Mutants
===== ================ =============== ========= ========= ======= ======== =============== =============
S45   bpa_slice_c0     PASS, 29        +73.7     +5.5      0.44%   92.9     100.0%, 99.5%   100.0%, 95.0%
T45   bpa_top_c0       PASS, 30        +33.7     +9.2      1.82%   393.4    99.7%, 99.3%    96.7%, 90.0%
===== ================ =============== ========= ========= ======= ======== =============== =============

The A0 slice's hold of +3.5 ps at FF lies at an SRAM input with the 10%
check derate, where release 1.1's frozen A0 slice had missed by 3.6 ps.
The mutants that survive the top's draw are the slice's port gating of
``acq_valid``, entry 3's ``owned`` for state codes 6 and 7, and a replay
entry's waiting mark, each listed with what settles it in the
specification's section 18.

6. Left out
===========

- The fairness check of ``mend_refill_neighbours`` fails a pool only below
  half of its busiest neighbour's count. On the mended RTL the neighbours
  got 41 to 75 requests each in 4,000 cycles; why the spread is that wide
  was not looked into.
- ``mend_enable_around_fill`` fails on one enable gap alone (3 cycles after
  the fill), counted from the end of the CompData wait rather than from the
  beats.
- ``make clock-pessimism-c0`` now compares C0 with B0 and was not run.
- ``make -j3 ci`` passed from fresh clones of commits 79dff92 (1,319 s)
  and 7e51bf9 (2,423 s), each beside other runs, so its time alone was not
  measured.
- No release run from a fresh clone was made.
