.. ======================================================================
.. slice_signoff.rst
.. First whole sign-off runs of the routed slice
.. ======================================================================

=====================================
Run S5: whole sign-off of the slice
=====================================

The slice at 48 pools was taken from placement through the clock tree,
routing on M2 to M6, fill and GDS. The first whole sign-off run failed the
port buffers (96 ports met logic directly) and IR drop at 2.40% on both rails,
because only one or two core M5 strap pairs crossed each line SRAM.
Placement now buffers every port, and each SRAM has its own M5 straps every
1.08 um.

The second run passed 26 checks, among them slack (setup +106.9 ps at the slow
corner, hold +9.6 ps at the fast corner), clocks, electrical, DRC, LVS,
routing, equivalence and gate simulation. It failed the items below.

.. code-block:: text

   fail drop/VDD: 0.86 % (at most 0.8), 6.0 mV at u_line.g_column[3]
   fail drop/VSS: 0.92 % (at most 0.8), 6.5 mV at u_line.g_column[1]
   fail mutants all: 25 of 30 caught
   error record: runs/signoff.csv has no row for bpa_slice

=============== ============== ============
Item            First run      Second run
=============== ============== ============
IR VDD          2.40%          0.86%
IR VSS          2.41%          0.92%
Unbuffered      96 ports       0
=============== ============== ============

The bench was sharpened after this run and reached 28 of 30 mutants at the
slice in a mutant run of its own; the whole run was not repeated. The routed
slice fills 58.8% of the area the SRAMs leave, against 53%, because the clock
tree and hold cells add about 8 points after placement.
