.. ======================================================================
.. top_signoff_whole.rst
.. Whole sign-off runs of the top with DRC
.. ======================================================================

=====================================================
Runs T6 and T7: the top's first whole sign-off runs
=====================================================

1. Run T6
=========

1.1 Clock slew
--------------

Run T5 failed the clock-pin slew limit at the typical corner (94.5 ps against
60 ps) on 35 pins. The leaf in question, ``clknet_leaf_54``, was driven by a
BUFx4 at (211.6, 153.4) um, and besides its 20 flops it carried the clock pin
of ``u_stage_buf.u_ram.u_macro`` at (224.3, 130.4) um. The flow had hung each
SRAM's clock pin on the leaf net of the nearest flop after the tree was
built, so that leaf took the SRAM's pin and some 35 um of wire. The leaf's
size and diameter were not the cause, which is why the trial with a 20 um
leaf diameter had changed nothing.

Each top SRAM now gets a BUFx8 of its own beside its clock pin, fed from the
branch net of the leaf buffer nearest to that pin, as the slice already did
(flow c9e936b). The clocks check of the rebuilt top read:

.. code-block:: text

   pass slew/func/TT 32.152 ps (at most 60), u_xbar.u_recycle_in.main_data[23]$_DFFE_PP_/CLK; 0 of 7722 pins over
   pass port_skew/func/SS/clk 0.0057903 ns (at most 0.065), ...; 0 of 1868 port registers over

Port register skew at the slow corner fell from 36.9 ps to 5.8 ps. The flow's
final report gave setup +106.9 ps (SS) and hold +12.6 ps (FF), against +70.4
and +12.6 ps in T5, with 41,867 placed cells against 42,639.

1.2 Well check
--------------

The LVS well check kept reporting 1,940 n-wells without a tap, at the same
places as in T5, although the top's own layout had changed. The reported
points are the centres of n-well strips inside the slices, for example the
strip from (207.04, 83.30) to (293.54, 83.57) um in ``u_slice1``, which spans
47.52 to 134.03 um of the slice between two SRAMs. The slice's own whole run
(S7) passes the same check on the same cell, and the top run notes that it
does not check inside ``bpa_slice``.

scripts/well_taps.py merges the n-wells of the flattened top GDS and looks for
a tap cell on each region. It finds 3,102 regions and 15,746 taps, and no
region without a tap. On a copy of the slice's GDS with the 219 taps between
83 and 88 um removed, it reports 45 untapped regions and fails. The item is
listed as a fault of the command, and the script runs in ``make checks-top``.

The GDS merge had also copied every kit cell into the slice's tree under a
new name (``NAME$1``). The block copies now use the kit's cells, checked
equal shape by shape, and the layout comparison passes on the new GDS.

1.3 Whole run
-------------

The whole run took 43 minutes with 12 cores. It ran DRC on 271 of the die's
1,352 windows of 10 um.

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed, 2561 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (254.41, 103.70) in bpa_top; stock blocks have none
         fail rule/M4.W.3: 6592 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (161.46, 117.46) in bpa_top, ...
   OPEN  lvs          6 of 7 items passed
   SIGNOFF FAIL bpa_top (not signed off): 27 passed; failed: drc; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every M4.W.3 marker lies on the pad of an M4 to M5 grid via on an SRAM supply
pin inside a slice (6,578 pads 0.096 um tall and 14 pads 0.048 um tall). The
SRAM pins are 0.096 um tall, the grid fills that height with two rows of cuts,
and the SRAMs have no layout, so the pad stands alone in the GDS. The slice's
own run had passed DRC only because none of its 38 sampled windows held such
a via; the slice layout therefore broke the rule too. Two rows of cuts need
0.082 um, and the next odd multiple of the M4 width, 0.120 um, would reach
past the pin into the SRAM's obstruction. The vias now keep one row of cuts
in a pad of 0.072 um (0.024 um where the pad was 0.048 um), inside the pin.

The M3.S.6 marker sits between a slice's grid via, whose M3 pad reaches
0.017 um past the slice's north edge at 103.68 um, and a top wire that starts
0.014 um away from it. Grid vias on the slices' first and last rails reach
past the north and south edges by up to 0.023 um, outside the abstract. The
top now blocks M1 to M4 in a strip of 0.048 um along those edges.

Flat timing of the T6 top with the S6 slices gave setup +115.8 ps (func, SS)
and hold +9.6 ps (FF), both on paths inside the slices; the top's own paths
had +123.7 ps and +12.1 ps.

2. Run S9, the slice signed off again
=====================================

The slice was rebuilt with the new via pads (flow 7d0ec91, RTL b44e211) and
routed with no violation. Its flow slack (+115.8 ps setup, +9.6 ps hold) and
cell area (6,690 um2) equal those of S6. No M4 edge of an even multiple of
the width is left in its GDS, against 17,228 in S6. The whole sign-off run
took 50 minutes with 8 cores.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.66929 % (at most 0.8), 4.68 mV at clkbuf_sram_2 (150.363, 68.85)
         drop/VSS 0.72429 % (at most 0.8), 5.07 mV at clkbuf_sram_2 (150.363, 69.12)
   SIGNOFF PASS bpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The single row of cuts left the drop unchanged, since its worst point lies at
a clock buffer away from the SRAMs. The figures written to runs/signoff.csv
equal those of S7.

3. Run T7
=========

The top was rebuilt around the S9 slice with the edge strips (flow c38cb03)
and routed with no violation, with setup +100.0 ps (SS) and hold +12.5 ps (FF)
in the flow's final report and 40,428 placed cells. The whole sign-off run
took 48 minutes with 12 cores and ran DRC on the same 271 windows as T6.

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5081 % (at most 2.2), 10.6 mV at u_slice1 (258.66, 52.197)
         drop/VSS 1.6634 % (at most 2.2), 11.6 mV at u_slice1 (258.66, 51.813)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 271 of the die's 1352 windows; --seed draws others
   OPEN  lvs          6 of 7 items passed
         fail wells: 1940 n-wells reach no tap (fill every row): 250.29,87.21 um, ... [open: tool: ...]
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN bpa_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The table below follows the top from T5 to T7.

=============================== ================ ================ ================
Item                            T5               T6               T7
=============================== ================ ================ ================
Setup, SS (sign-off)            +79.3 ps         +122.6 ps        +109.3 ps
Hold, FF (sign-off)             +18.4 ps         +17.3 ps         +16.7 ps
Clock-pin slew at TT            94.5 ps          32.2 ps          33.4 ps
Port register skew              36.9 ps          8.4 ps           7.1 ps
DRC beyond stock rules          not run          6,593 markers    0
LVS                             wells            wells            wells (tool)
Verdict                         none (no DRC)    FAIL             OPEN
=============================== ================ ================ ================

Flat timing of the T7 top with its four S9 slices gave setup +109.7 ps
(func, SS) on a top path and hold +9.6 ps (FF) inside the slices. The scan
shift bench passed on all 36 chains (44,156 flops, 164,284 bits), and the
top's floorplan, SLVT and well checks passed.

DRC ran on a fifth of the die's windows at each level, as the command
samples them. The via pad rule was checked over the whole die of both
levels with a short script outside the project, which found no M4 edge of
an even multiple of the width left.

4. Rebuild from a clean checkout
================================

The build and project-check steps of ``make signoff`` (``signoff-build``,
both levels' checks, flat timing and the four-state reset check) were run on
a fresh clone of commit 7f48184 with an empty build folder. They ended
without a failure in 17 minutes. The final DEF, netlist, SPEF, abstract and
Liberty files of both levels equal those of runs S9 and T7 byte for byte, so
the whole sign-off runs S9 and T7 stand for that rebuild. The sign-off runs
of ``make signoff`` itself were not repeated on the clone.
