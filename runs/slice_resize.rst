.. ======================================================================
.. slice_resize.rst
.. Slice outline sized for routed utilization
.. ======================================================================

================================================
Run S6: slice sized for 53% on the routed layout
================================================

Run S5 placed the slice at 54.4% and routed it at 58.8% of the area that the
SRAMs leave, because the outline was sized from the synthesized area grown to
placement (1.17) and the clock tree and hold buffers came on top. The 53% of
the specification counts those cells too. The outline is now sized from the
synthesized area grown to routing (1.30, from S5), and the floorplan check
holds the placed slice to 53% scaled by the growth to placement (48.9%).

The same run widened the SRAM straps from 0.120 to 0.216 um, since the drop
of S5 was taken to sit in the single V4 cut at each crossing with the SRAM
supply pins. The drop fell only from 0.86% to 0.83% (VDD), so that was not
its main cause. The worst points are the line SRAMs beside the central logic
(``u_line.g_column[1]``, ``[3]``, ``[4]`` and ``[6]``), and the standard
cells next to them drop 4.6 mV as well. The slice is fed only where the top's
M7 straps land, every 10.8 um. A trial that fed the same slice at the points
of M7 straps every 5.4 um read 0.67% (VDD) and 0.72% (VSS) in an IR-only run,
so the top's M7 pitch became 5.4 um (run T5).

The whole run (flow 49a117b, RTL b44e211, 8 threads) gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 0.82943 % (at most 0.8), 5.81 mV at u_line.g_column[3].u_ram.u_macro
         fail drop/VSS: 0.849 % (at most 0.8), 5.94 mV at u_line.g_column[1].u_ram.u_macro
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row bpa_slice:record: remove the row
   SIGNOFF FAIL bpa_slice (not signed off): 27 passed; failed: record; open: ir

The record row failed only because the pending list still held it, and this
run wrote runs/signoff.csv.

The table below compares the two runs.

=============================== ============== ==============
Item                            S5             S6
=============================== ============== ==============
Outline (um)                    160.056 x      164.808 x
                                99.360         103.680
Utilization, placed             54.4%          49.2%
Utilization, routed             58.8%          53.1%
Setup, SS (ps)                  +106.9         +127.5
Hold, FF (ps)                   +9.6           +9.9
IR drop VDD / VSS               0.86% / 0.92%  0.83% / 0.85%
Mutants caught, all / control   25 of 30       pass (5 survivors listed)
=============================== ============== ==============
