.. ======================================================================
.. signoff_a0.rst
.. Slice sign-off and top sign-off without DRC
.. ======================================================================

==================================================
Runs S7 and T5: slice signed off, top routed clean
==================================================

1. Slice, run S7
================

The slice of run S6 was signed off again once the top's M7 straps stood every
5.4 um, which gives it 600 feed points a rail (flow 8a187b1, RTL b44e211, the
layout of S6 unchanged). The whole run passed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.66929 % (at most 0.8), 4.68 mV at clkbuf_sram_2
         drop/VSS 0.72429 % (at most 0.8), 5.07 mV at clkbuf_sram_2
   SIGNOFF PASS bpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +127.4 ps at SS, hold +9.9 ps at
FF, 84.8 mW in the sustained workload.

2. Top, run T5
==============

The top was rebuilt with the fixes listed in top_signoff_first.rst, and with
M7 straps of 0.288 um every 5.4 um and M8 and M9 straps of 2.0 um every
6.0 um (flow d5b5fa6, four threads). Global routing first overflowed at the
inner corner in every placement (up to 179% at (258.8, 128.8) um), with and
without port buffers and with either M7 pitch. The band's 15% density cap
now starts 30 um west of the corner, and the recycle and DMA pins stand 8 um
clear of it. Global routing then closed, and detailed routing ended with no
violation. The final flow report gave setup +70.4 ps (SS) and hold +12.6 ps
(FF).

A sign-off run of every check except DRC (``--only``, so without a verdict)
gave the lines below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  lvs          6 of 7 items passed
         fail wells: 1940 n-wells reach no tap (fill every row): 250.29,87.21 um, ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        69 of 69 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5081 % (at most 2.2), 10.6 mV at u_slice1
         drop/VSS 1.6634 % (at most 2.2), 11.6 mV at u_slice1
   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 94.464 ps (at most 60), u_xbar.g_client_in[0].u_pop_in.spare_data[2]$_DFFE_PP_/CLK; 35 of 7722 pins over
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL bpa_top (not signed off): 25 passed; failed: lvs, clocks; not run: frozen, drc, rebuilt, goals, faults, record

The table below compares the two top runs.

=============================== ================ ================
Item                            T4               T5
=============================== ================ ================
IR drop VDD / VSS               5.05% / 5.30%    1.51% / 1.66%
Test-mode removal at the reset  -88.6 ps         met
Ports without a buffer          118              0
Clock slew at TT                91.6 ps, 17 pins 94.5 ps, 35 pins
LVS                             cells misplaced  wells
=============================== ================ ================

The clock slew miss sits on one leaf along the notch edge, where the
receive-queue input registers follow the long line of their pins; the tree's
slew target is met in the tree builder's estimate but not after routing. A
trial with a leaf diameter of 20 um instead of 40 um, judged by the clocks
check alone, still read 93.1 ps on 38 pins of another leaf
(``u_xbar.g_slice_lane[2].u_pop_out``), so the leaf's length is not the
cause. The worst leaf of T5 is a BUFx4 driving 20 flops; stronger leaf
buffers or a repair of the clock nets after routing are the next trials. The well failure has no cause yet: the slice's own GDS passes the
same check and the top's rows are filled. DRC of the T5 layout has not run.

3. Flat timing
==============

Flat timing of the T5 top with its four S6 slices, each read with its own
parasitics, gave the slack below (ps).

======= ======= ====== ======= ========== ==========
Mode    Corner  Check  Flat    Top alone  Slice alone
======= ======= ====== ======= ========== ==========
func    slow    setup  +74.2   +74.2      +115.8
func    fast    hold   +9.6    +19.2      +9.6
shift   fast    hold   +8.6    +16.0      +9.6
capture fast    hold   +8.6    +16.0      +9.6
======= ======= ====== ======= ========== ==========

The scan shift bench passed on the T5 netlist with the S6 slice netlist: 36
chains, 44,156 flops, 164,284 bits compared.
