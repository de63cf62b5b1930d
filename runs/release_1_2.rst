.. ======================================================================
.. release_1_2.rst
.. Release 1.2 run of all six configurations
.. ======================================================================

===========
Release 1.2
===========

1. Run
======

Release 1.2 is commit b3d8a03. ``make signoff SIGNOFF_FLAGS=--release``
ran once from a fresh clone of it with an empty build folder. It built A0,
B0 with its spare cells and B1 of both levels, ran the project's checks and
flat timing of each revision, and judged the three revisions of each level
side by side, the slices first. It ended in 5,840 s:

.. code-block:: text

   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpa_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off: every level and check passed

The runs are S26 (slice A0), S27 (slice B0), S28 (slice B1), T25 (top A0),
T26 (top B0) and T27 (top B1). The A0 DEFs have the release 1.1 checksums
(3e9d8d89... for the slice, 166f0bd2... for the top), and the B1 DEFs equal
those of the build in runs/b1_metal.rst.

2. B1 excerpts
==============

The slice's B1 checks against B0 and the patched RTL read:

.. code-block:: text

   frozen  ports 0 changes, base_layers 0 changes, pins 0 changes, outline 0 changes,
           clock_tree 0 changes (note: frozen.except allows 1 changes)
   equiv   9111 of 9111 registers' next states proved equal to the synthesised netlist
   rtl     9111 of 9111 registers' next states proved equal to the RTL
   goals   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
   ir      drop/VDD 0.721 % (at most 0.8), drop/VSS 0.78314 % (at most 0.8)

The top's B1:

.. code-block:: text

   frozen  ports, base_layers, pins, outline, clock_tree: 0 changes
   equiv   7722 of 7722 registers' next states proved equal to the synthesised netlist
   rtl     7722 of 7722 registers' next states proved equal to the RTL
   levels  bpa_slice: build/signoff/bpa_slice_b1/report.json says PASS
   ir      drop/VDD 1.5456 % (at most 2.2), drop/VSS 1.7049 % (at most 2.2)

The project's checks of B1 in the same run:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 9111 flops, 79 spare flops off the chains, 18249 bits compared
   SCAN SHIFT PASS: 36 chains, 44164 flops, 412 spare flops off the chains, 164276 bits compared
   PASS slvt share: 0.2% SLVT, 92.8% RVT, 6.9% LVT of 39102 cells, at most 32% allowed
   PASS slvt share: 0.5% SLVT, 95.3% RVT, 4.2% LVT of 37050 cells, at most 32% allowed
   PASS utilization                  52.8% (6549 um2 of cells in 12406 um2), 53.0% +/- 2 wanted at final
   xcheck           pass

3. Figures before and after
===========================

The table below sets the B0 and B1 figures of this run beside release
1.1's B0 (runs S22 and T21).

================================ ============== ============== ==============
Figure                           B0, 1.1        B0, 1.2        B1, 1.2
================================ ============== ============== ==============
Slice setup / hold (ps)          +71.3 / +6.0   +71.3 / +6.0   +68.5 / +6.0
Top setup / hold (ps)            +63.4 / +10.3  +63.0 / +10.3  +63.8 / +10.3
Flat setup / hold (ps)           +54.9 / +6.8   +55.0 / +6.8   +42.4 / +6.9
Slice cells / cell area (um2)    38,542 / 6,481 39,102 / 6,549 39,102 / 6,549
Top cells / cell area (um2)      36,378 / 5,436 37,050 / 5,517 37,050 / 5,517
Top power with slices (mW)       367.3          367.3          367.4
================================ ============== ============== ==============

Flat setup of B1 falls to +42.4 ps inside the slice, on the path from
``u_backing.refill_pool[5]`` whose output now also feeds the patch's
compare; the slice's own run reads +68.5 ps.

4. Hand-off and CI
==================

``make handoff eco-report`` ran in the release checkout after the run and
built the six hand-off folders, B1's with its ECO scripts, patch, change and
patch reports and netlist proof. The B1 table of ``make eco-report``:

.. code-block:: text

   bpa_slice_b1 0 of 42599  aoi 6, flop 1, inv 5, nand 10, nor 4  reconnected 31  nets rerouted 91
                layers with new shapes M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   bpa_top_b1   0 of 38862  aoi 10, inv 3, nand 18, nor 27        reconnected 62  nets rerouted 298
                layers with new shapes M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   Verdict: PASS: no instance and no supply net changed

``make -j3 ci`` (.ci/run with an empty HOME) passed in 987 s from a fresh
clone of commit b3d8a03, at the lowest priority beside the release build.
In that clone the lock check had no lock to compare, as in CI.
