.. ======================================================================
.. slice_b0.rst
.. Slice revision B0 by timing ECO on the A0 database
.. ======================================================================

====================================
Run S8: slice revision B0 at 1.25 ns
====================================

1. ECO
======

Revision B0 clocks the slice at 1.25 ns. Its constraints stand in
``constraints/bpa_slice_b0`` and keep the A0 split of the port budgets, so
every port carries 625 ps outside the slice and ``rst_n`` 250 ps. The setup
uncertainty stays at 39 ps, the least that the locked limits allow. The ECO
stage ``flow/eco/slice_b0.tcl`` ran on the routed A0 database of run S6
(RTL b44e211) with the flow of commit 482bb25, on four threads, in under 20 s.

At 1.25 ns the A0 layout reads setup +65.8 ps at SS and hold +9.6 ps at FF
on the flow's own parasitics, above the ECO's margins of 0 and 6 ps. Neither
repair therefore changed a cell, and no net was routed again. The change
report gives 0 of 44,189 instances added, removed, resized or moved, with no
macro, supply shape, pin or outline changed. The B0 DEF, netlist and
parasitics are byte for byte those of A0, and the netlist is proved equal
to the A0 netlist in every mode. The B0 abstract and timing views equal
A0's too, and so does the B0 GDS but for the dates in its library and cell
headers.

The A0 stamps, from synthesis to the final stage, are dated after the
stages that they guard, and three of them name 8 threads where
``flow/slice.mk`` pins 6. Since commit 7d0ec91 the A0 power grid script
has changed as well. Make would therefore build the A0 slice again before
the ECO, which was run with the A0 database held as it is.

.. code-block:: text

   make -o build/bpa_slice/6_final.odb views-slice-b0

2. Trial with changes
=====================

A copy of the script with a setup margin of 85 ps served to test the path
that changes the layout. It resized 9 cells (6 of them threshold swaps) and
routed 30 nets again, with 2 router violations after the first pass and
none after the third. Setup rose to +85.1 ps. Sign-off's frozen check passed
on it with the A0 DEF as the start and pins and outline kept, and counted
9 cells resized and 26 nets rerouted; the netlist equivalence passed too. In
an earlier trial the hold repair, without ``-hold_missed_only``, put 503
buffers on ends that already met the hold margin.

The checks written for the ECO were each seen to fail once. The change
report of the trial, with its limit lowered to 0.01%, ended in FAIL and
make stopped on it. The netlist equivalence, given a B0 netlist with one
AND2 turned into an OR2, ended NOT-EQUIVALENT and make stopped.

3. Sign-off
===========

Sign-off ran with ``--only slack,frozen,equiv,routing,clocks,electrical,sdc``
on four threads, in 38 minutes, so without a verdict.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  routing      5 of 5 items passed, 659 s
   PASS  electrical   19 of 19 items passed, 846 s
   PASS  slack        54 of 54 items passed, 848 s
   PASS  clocks       15 of 15 items passed, 2262 s
   PASS  sdc          29 of 29 items passed, 2264 s
   figures: wire_length_um=4.0947e+05 period_ns=1.25 setup_slack_ns=0.077446 hold_slack_ns=0.009887
   SIGNOFF PARTIAL bpa_slice_b0 (not signed off): 7 passed

A second run took the power and IR checks, whose figures follow the
clock. The workload bench runs at the B0 period (``+period_ns=1.25`` in
``power.workload``), since power first failed on a workload at 1.30 ns.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1528 s
         drop/VDD 0.696 % (at most 0.8), 4.87 mV at clkbuf_sram_2 (150.363, 68.85)
         drop/VSS 0.75329 % (at most 0.8), 5.27 mV at clkbuf_sram_2 (150.363, 69.12)
   figures: power_mw=86.711

The frozen check compares with the A0 netlist, since sign-off refuses to
compare a layout with itself (``frozen.start is the final layout itself``).
The A0 setup uncertainty first failed the sdc check at 37.5 ps, 3% of the
B0 period, and B0 now keeps 39 ps.

The table below compares the figures of the two revisions.

=============================== ============== ==============
Item                            A0 (S7)        B0 (S8)
=============================== ============== ==============
Period                          1.30 ns        1.25 ns
Setup, func, SS                 +127.4 ps      +77.4 ps
Setup, func, TT                 +229.7 ps      +204.7 ps
Hold, func, FF                  +9.9 ps        +9.9 ps
Hold, func, TT                  +20.9 ps       +20.9 ps
Clock skew                      40.1 ps        40.1 ps
Port register skew, SS          19.4 ps        19.4 ps
Clock slew, TT                  33.2 ps        33.2 ps
Power, workload                 84.8 mW        86.7 mW
IR drop VDD / VSS               0.67% / 0.72%  0.70% / 0.75%
Instances changed               n/a            0 of 44,189
=============================== ============== ==============

4. Run S10: whole B0 sign-off
=============================

After the via pad fix of run S9 the ECO was run again on the new A0
database, and again changed nothing. The whole run of
``signoff/bpa_slice_b0.toml`` (commit 7f48184, 10 cores, 48 minutes) passed,
with the frozen check among its items:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.696 % (at most 0.8), 4.87 mV at clkbuf_sram_2 (150.363, 68.85)
         drop/VSS 0.75329 % (at most 0.8), 5.27 mV at clkbuf_sram_2 (150.363, 69.12)
   SIGNOFF PASS bpa_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +77.4 ps at SS and hold +9.9 ps at FF, as in S8, and the workload
takes 86.7 mW. Its figures are in ``runs/signoff.csv`` under
``bpa_slice_b0``. That configuration did not yet count the slice bench, so
the slice's two port gating mutants survived in this run. The VSS drop keeps
0.047 points to its limit.
