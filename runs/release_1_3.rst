.. ======================================================================
.. release_1_3.rst
.. Release run of release 1.3, eight configurations
.. ======================================================================

====================================
Release 1.3 run of both levels
====================================

1. Run
======

Release 1.3 is commit 9d5456a. ``make signoff SIGNOFF_FLAGS=--release``
ran once from a fresh clone of it with an empty build folder, started at
19:07, and the slices' runs ended at 21:22. It built A0, B0 and B1 of both levels as in release 1.2 and C0 from
its own synthesis, ran the project's checks and flat timing of each
revision and the four-state reset check of A0, B1 and C0, and judged the
four revisions of each level side by side, the slices first.

The project's checks passed at every level and revision. The A0 DEFs kept
the release 1.1 checksums (``make a0-release-check``: both OK). Scan shift
put 9,111 flops on the C0 slice's chains with its 95 spare flops off them,
and 44,164 flops on the C0 top's chains with 480 spare flops off them.
Flat timing of the C0 top with its four slices gave, in ps:

.. code-block:: text

      mode  corner  check    flat  flat top  flat boundary  flat in slices
      func    slow  setup    20.0      20.0           87.9            82.2
      func    slow   hold    10.3      10.3           52.7            27.8
      func    fast   hold     4.6       4.6           21.4             6.6
     shift    fast   hold     3.7       3.7           21.4             6.6
   capture    fast   hold     3.7       3.7           21.4             6.6

The sign-off runs of the slices gave:

.. code-block:: text

   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs are S33 (slice A0), S34 (slice B0), S35 (slice B1), S36 (slice
C0), T33 (top A0), T34 (top B0), T35 (top B1) and T36 (top C0).

The four top runs were stopped in their DRC check, some 80 to 90 windows
into it, when the session closed, so the release gave no top verdict. Before the release, the C0 top's record run on the same layout passed
its bench, size, placement, routing, slack, power, constrained and
exceptions checks (+30.9 ps of setup, +9.0 ps of hold, 393.0 mW with its
slices).

2. Record and CI
================

Before the release, ``make signoff-record``'s whole slice runs passed A0,
B0 and B1, and C0 passed every check but the record, which had no C0
figures yet (S32). Its record runs were then run for the two C0
configurations alone, which wrote 16 slice and 17 top figures to
runs/signoff.csv. B1's whole slice run had passed its record check with
the new directed bench case, so the A0, B0 and B1 records of release 1.2
stand, and their record runs were not repeated.

``make -j3 ci`` passed in 1,580 s from a fresh clone of commit 9d5456a with
an empty HOME, at the lowest priority beside the release build. That is
above the 20-minute aim. The C0 slice's early run alone took 400 s in the
working build.

3. Not checked
==============

``make handoff`` was not run in the release checkout. The machine was
given 24 GB of swap during the run, after a whole top run beside four
slice runs had been stopped by the kernel's memory limit earlier in the
day; no run of the release was stopped.
