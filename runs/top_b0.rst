.. ======================================================================
.. top_b0.rst
.. Top revision B0 by timing ECO on the A0 database
.. ======================================================================

==================================
Run T8: top revision B0 at 1.25 ns
==================================

1. Constraints
==============

Revision B0 clocks the top at 1.25 ns. Its constraints stand in
``constraints/bpa_top_b0`` and source the unchanged A0 files for the test
clock, derates, drive, port budgets, reset and test modes. The setup
uncertainty stays at 39 ps, the least that the locked limits allow, and the
hold uncertainty at 8 ps.

The A0 port budgets are times outside the block, set by where each neighbour
stands, and B0 keeps them. A path inside the top therefore loses the 50 ps
that the period loses. The tester's ports take a fifth of the period in
the functional mode, as the A0 file computes, so their paths lose 40 ps.
The slices keep their own B0 split of 625 ps outside each port. The table
below gives the time of each port path inside the top, which is the period
less the time outside and the setup uncertainty.

====================================== ============ ============ ============
Ports                                  Outside      Inside, A0   Inside, B0
====================================== ============ ============ ============
``chi_``                               680 ps       581 ps       531 ps
``rxq_``, ``rcy_``, ``dma_``           500 ps       761 ps       711 ps
``cfg_``                               625 ps       636 ps       586 ps
``scan_in``, ``scan_en``, ``scan_out`` 20% of clk   1001 ps      961 ps
====================================== ============ ============ ============

The specification gives 533, 713 and 588 ps for B0 with an uncertainty of
37.5 ps. The locked limits hold the uncertainty at 39 ps or more, which
takes 1.5 ps more from each path.

2. Slice ECO again
==================

The A0 slice was rebuilt (run S9), so the slice's ECO ran again on it with
``make -o build/bpa_slice/6_final.odb views-slice-b0``. As in run S8 it
changed none of the 44,189 instances, and the B0 DEF, netlist, parasitics,
abstract and timing views equal those of S9 byte for byte. The netlist
proof passed. A sign-off run of the slack, frozen, equiv and ir groups gave
the figures of S8.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  slack        54 of 54 items passed, 602 s
   PASS  ir           2 of 2 items passed, 1703 s
         drop/VDD 0.696 % (at most 0.8), 4.87 mV at clkbuf_sram_2 (150.363, 68.85)
         drop/VSS 0.75329 % (at most 0.8), 5.27 mV at clkbuf_sram_2 (150.363, 69.12)
   figures: period_ns=1.25 setup_slack_ns=0.077446 hold_slack_ns=0.009887

3. Top ECO
==========

The ECO stage ``flow/eco/top_b0.tcl`` ran on the routed A0 top of run T7
with the B0 slice's views, with the flow of commit 059e44b, on four threads.
Make first checks that the B0 slice's abstract, clipped as the top clips
it, equals the one held in the A0 top database, since the ECO cannot
exchange it.

.. code-block:: text

   make -o build/bpa_slice/6_final.odb -o build/bpa_top/6_final.odb views-top-b0

At 1.25 ns the A0 layout reads setup +50.3 ps at SS and hold +12.5 ps at FF
on the flow's own parasitics, above the ECO's margins of 0 and 10 ps.
Neither repair changed a cell and no net was routed again. The change
report gives 0 of 42,240 instances added, removed, resized or moved, with no
macro, supply shape, pin or outline changed. The B0 DEF, netlist and
parasitics equal those of T7 byte for byte, and so do the abstract and the
three timing views. The B0 GDS differs from T7's only in the dates of its
library and cell headers.

The top's netlist proof compares the B0 netlist with the start netlist that
the ECO writes from the A0 database, both without taps and fill, with the
slices as boxes from their timing view and both clocks. It passed in under
a minute.

4. Trial with changes
=====================

A copy of the script with a setup margin of 70 ps and a hold margin of
13 ps served to test the path that changes the layout. It resized 28 cells
(13 of them threshold swaps) and added or moved none, which is 0.066% of the
instances. It routed 60 nets again, with 2 router violations after the
first pass and none after the third, in 28 s in all. In the flow's report
setup rose to +69.4 ps and hold at FF to +13.5 ps. The netlist proof passed
on it. A sign-off run of the frozen, equiv, slack and routing groups passed
on the trial layout, with the A0 DEF as the frozen start and pins and
outline kept. It counted 28 cells resized, none added, removed or moved, 54
nets rerouted and no router violation, and gave setup +61.3 ps at SS
against +59.3 ps untouched. Sign-off's worst path of the untouched layout,
from ``u_slice2`` into the crossbar's push queue of slice 3, is no longer
the worst, and its second path, at +61.3 ps, now is. Sign-off times the
untouched layout 9 ps better than the flow does (+59.3 against +50.3 ps).

5. Sign-off
===========

Sign-off ran with ``--only slack,frozen,equiv,clocks,electrical,sdc,routing,ir``
on four threads, in 45 minutes, so without a verdict.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 1231 s
   PASS  slack        69 of 69 items passed, 1233 s
   PASS  routing      6 of 6 items passed, 1358 s
   PASS  clocks       15 of 15 items passed, 2719 s
   PASS  sdc          30 of 30 items passed, 2721 s
   figures: wire_length_um=6.6728e+05 period_ns=1.25 setup_slack_ns=0.059333 hold_slack_ns=0.016719
   SIGNOFF PARTIAL bpa_top_b0 (not signed off): 8 passed

The ir check of that run also passed, at 0.61% and 1.08%, but it counted no
current in the slices. The slice's power comes from the slice's own whole
run under ``build/signoff/bpa_slice_b0``, which had not yet ended, and the
command took each slice at 0 mW without a note. Run again once the slice's
whole run had passed, with 86.7 mW in each slice, it gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 953 s
         drop/VDD 1.5417 % (at most 2.2), 10.8 mV at u_slice1 (258.66, 52.197)
         drop/VSS 1.7006 % (at most 2.2), 11.9 mV at u_slice1 (258.66, 51.813)

6. Flat timing
==============

``make flat-timing-b0`` times the B0 top with its four B0 slices, each
with its parasitics and the B0 constraints of its level, and fails on
negative setup or hold. It took 2 minutes. The table below gives the
worst slack of each mode.

========== ================ ================
Mode       Setup, SS        Hold, FF
========== ================ ================
func       +59.7 ps         +9.6 ps
shift      +5093.5 ps       +9.6 ps
capture    +5093.5 ps       +9.6 ps
========== ================ ================

The worst functional setup path lies in the top, and the worst path across
a slice boundary has +66.1 ps. Hold is worst inside the slices. Flat
timing of T7 gave +109.7 ps and +9.6 ps in the functional mode, so B0 takes
the whole 50 ps from the setup slack and leaves hold as it was.

7. Checks seen to fail
======================

Each check written here was seen to fail once on a bad input. The abstract
check stopped make on a copy of the B0 slice's abstract with one pin moved
by 0.048 um. The top's netlist proof, given the trial netlist with one AND2
turned into an OR2, ended NOT-EQUIVALENT and make stopped. The change
report of the trial, with its limit lowered to 0.01%, ended in FAIL and
make stopped on it. The flat timing judge failed at a setup limit of 60 ps.

8. Comparison
=============

The table below compares the sign-off figures of the two revisions.

=============================== ================ ================
Item                            A0 (T7)          B0 (T8)
=============================== ================ ================
Period                          1.30 ns          1.25 ns
Setup, func, SS                 +109.3 ps        +59.3 ps
Setup, func, TT                 +285.9 ps        +235.9 ps
Hold, func, FF                  +16.7 ps         +16.7 ps
Clock skew                      15.8 ps          15.8 ps
Clock-pin slew, TT              33.4 ps          33.4 ps
IR drop VDD / VSS               1.51% / 1.66%    1.54% / 1.70%
Flat setup, func, SS            +109.7 ps        +59.7 ps
Instances changed               n/a              0 of 42,240
=============================== ================ ================

9. Open items
=============

A whole run of ``signoff/bpa_top_b0.toml`` has not been made. Its levels
check and its slices' power need a whole run of
``signoff/bpa_slice_b0.toml`` that says PASS under
``build/signoff/bpa_slice_b0`` on the same slice GDS and RTL. Run S10 is
such a run, and it stands there as long as the slice's B0 GDS is not
written again. The LVS well check of the top is a fault of the command
listed in ``signoff/pending`` under ``bpa_top``, and the B0 top needs the
same row under its own name.
