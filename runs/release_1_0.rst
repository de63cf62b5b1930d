.. ======================================================================
.. release_1_0.rst
.. Rebuild and release sign-off of both levels and revisions
.. ======================================================================

=========================
Release 1.0 sign-off runs
=========================

1. Build
========

The RTL change of commit d1fe650 and the flow changes after it make every
stage run again, so both levels were rebuilt from synthesis. The first
build stopped at the top's floorplan: the slice outline was derived from the
synthesized cell area, which the RTL change raised to 5,134.7 um², and the
derivation stepped to 165.240 x 105.840 um, so that ``u_slice2`` no longer
fitted the top's frozen outline.

The macro placement step reported ``u_slice2`` at x = 352.512 to 517.752 um,
outside the top's core, which ends at 517.320 um.

The slice now keeps its frozen outline as a setting (commit aa30cf5), and
reports the derived one beside it. The rebuilt layouts and their B0 ECO
rounds were then judged group by group before the release runs.

2. Checks on the rebuilt layouts
================================

The layouts of commit aa30cf5 (RTL d1fe650) were judged by the groups
below before the release, in the working build. The release build of
commit ac602bf rebuilt the same layouts: its final reports of both levels
and revisions give the same figures.

========================= ======================= ==================================
Configuration             Groups                  Result
========================= ======================= ==================================
bpa_slice                 slack, clocks           pass, setup +77.9 ps, hold +10.7 ps
bpa_top                   slack, clocks           pass, setup +72.9 ps, hold +12.7 ps
bpa_top                   lvs, electrical,        pass, DRC clean
                          routing, drc
bpa_top_b0                slack                   pass, setup +22.9 ps, hold +13.0 ps
bpa_slice                 design, bench           pass, 15 of 15 bench items
========================= ======================= ==================================

The B0 ECO changed no cell of the slice (flow setup +17.4 ps at 1.25 ns)
and added two hold buffers at the top (0.004% of 44,619 instances). Flat
timing of the four routed slices in the routed top, by ``make flat-timing``
and ``make flat-timing-b0``, gives the worst slack below in ps.

======== ===== ====== ====== ====== ======
Revision Mode  Setup  Hold   Setup  Hold
                      (FF)   in     in
                             slices slices
======== ===== ====== ====== ====== ======
A0       func  +56.0  +10.8  +67.4  +10.8
A0       shift +5,123 +10.8  +8,506 +10.8
B0       func  +6.0   +10.8  +17.4  +10.8
B0       shift +5,123 +10.8  +8,506 +10.8
======== ===== ====== ====== ====== ======

3. Mutants at the release bars
==============================

A release run counts no extra bench. Each level's mutant check was run on
a copy of its configuration without the extra benches, so that the release
bars were known before the release runs. Both levels meet them.

========= =============== ================ =========================================
Level     All modules     Control logic    Survivors
========= =============== ================ =========================================
bpa_slice 28 of 30 (93%)  18 of 20 (90%)   replay_queue.v:155, slice.v:290,
                                           backing_stack.v:162, slice.v:758
bpa_top   29 of 30 (97%)  17 of 20 (85%)   slice.v:754, replay_queue.v:127,
                                           hdr_file.v:212, acquire.v:177
========= =============== ================ =========================================

The bars are 85% of 30 and 70% of 20. Every slice survivor is caught by an
extra bench of the slice (replay_timing, backing_links and the slice
bench), which counts outside a release. At the top, hdr_file.v:212 is
equivalent for all that the bench drives (doc/spec.rst, section 18), and
acquire.v:177 led to the full-line fill of test refill_spill (commit
288ccfc), which fails on it.

4. First release run
====================

The first ``make signoff`` from a clean checkout of commit ac602bf built
both levels and revisions, ran the project's checks and then stopped at
each sign-off run, because the command refuses ``--release`` with
``--record`` (1,732 s in all). Four record runs on that build, side by side
and by hand rather than through ``make signoff-record``, wrote
``runs/signoff.csv`` (commit 5965adc). ``make signoff
SIGNOFF_FLAGS=--release`` then ran in the same checkout at commit 5965adc,
whose stages were current, so only the checks and the sign-off runs ran.
It took 10,080 s.

The slice passed at A0 (S11) and B0 (S12). Both top runs (T9, T10) ended
SIGNOFF FAIL on the record check alone, with 29 and 30 checks passed. The
record runs were made before the slices' whole runs, so their top power
counted the top's own cells only (19.291 and 19.812 mW), while the release
runs, after the slices passed, counted each slice with its own run's power
(359.55 and 367.68 mW).

Two record runs of the power check alone, made on the same build after the
slices' release runs, wrote 359.554 and 367.676 mW (commit 3d56101). ``make
signoff-record`` now runs the slices' whole runs before it records any
level (commit 71482ef).

5. Release run
==============

Release 1.0 is commit 3d56101. ``make signoff SIGNOFF_FLAGS=--release`` ran
once, from a fresh clone of that commit with an empty build folder, and
built both levels from synthesis. Its layouts are the same files as those
of the first release run (the routed DEF of each level has the same
checksum). It passed in 8,298 s, of which the build, the B0 ECO rounds, the
project's checks and flat timing took 24 min, the two slice runs
side by side 39 min and the two top runs side by side 76 min.

.. code-block:: text

   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpa_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

The table gives the main figures of the release runs.

============ ======= ======== ======== ============== ======== ============
Run          Period  Setup    Hold     IR VDD / VSS   Power    Verdict
============ ======= ======== ======== ============== ======== ============
S13 slice A0 1.30 ns +77.9 ps +10.7 ps 0.69% / 0.75%  85.1 mW  PASS
S14 slice B0 1.25 ns +27.9 ps +10.7 ps 0.72% / 0.78%  87.0 mW  PASS
T11 top A0   1.30 ns +72.9 ps +12.7 ps 1.51% / 1.67%  359.6 mW PASS
T12 top B0   1.25 ns +22.9 ps +13.0 ps 1.55% / 1.71%  367.7 mW PASS
============ ======= ======== ======== ============== ======== ============

At both slice runs, coverage is 100% of lines and 99.5% of branches, and
the mutant check catches 28 of 30 and 18 of 20. At both top runs,
coverage is 99.7% of lines and 99.3% of branches, the mutant check catches
29 of 30 and 18 of 20, and the four levels hold 153,575 placed cells. The
project's checks of ``make signoff`` passed: 10 of 10 slice and 43 of 43
top floorplan and scan checks, the scan shift of 8 chains (9,110 flops) in the
slice and of 36 chains (44,160 flops) in the top, the four-state reset
check and both flat timing runs (A0 setup +56.0 ps, B0 +6.0 ps, hold +10.8
ps at both).

6. B0 ECO
=========

``make eco-report`` on the release build gives the rounds below.

.. code-block:: text

   ============ ======= ===== ========== ========== ========== ========== ========== =============== ===== ================= ===================================
   Level        Round   Start Added      Removed    Resized    Vt swaps   Moved      Changed         Limit Netlist proof     Sign-off
   ============ ======= ===== ========== ========== ========== ========== ========== =============== ===== ================= ===================================
   bpa_slice_b0 6_final 44249 0 (0.000%) 0 (0.000%) 0 (0.000%) 0 (0.000%) 0 (0.000%) 0 (0.000%) PASS 4%    pass (equivalent) PASS, setup +27.9 ps, hold +10.7 ps
   bpa_top_b0   6_final 44619 2 (0.004%) 0 (0.000%) 0 (0.000%) 0 (0.000%) 0 (0.000%) 2 (0.004%) PASS 4%    pass (equivalent) PASS, setup +22.9 ps, hold +13.0 ps
   ============ ======= ===== ========== ========== ========== ========== ========== =============== ===== ================= ===================================

The slice's round changed no instance of 44,249, and the top's added two
hold buffers to 44,619 instances (0.004%, against 4%). Both rounds were
proved equal to their start netlists. The rebuilt A0 slice meets 1.25 ns
with no change (setup +27.9 ps in S14).

7. Hand-off
===========

``make handoff`` in the release checkout wrote the four folders at commit
3d56101, with 15 files for the slice at A0, 19 at B0, 13 for the top at A0
and 17 at B0, each listed in its manifest with the clean commit.

8. Excerpt
==========

The checks of release run T11, as the command printed them, with their
times from the run's start.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  crossings    6 of 6 items passed, 357 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  parasitics   3 of 3 items passed, 822 s
   PASS  electrical   19 of 19 items passed, 823 s
   PASS  slack        69 of 69 items passed, 831 s
   PASS  corners      14 of 14 items passed, 832 s
   PASS  rtl          6 of 6 items passed, 861 s
   PASS  bench        16 of 16 items passed, 863 s
   PASS  lvs          7 of 7 items passed, 1107 s
   PASS  power        4 of 4 items passed, 1110 s
   PASS  coverage     3 of 3 items passed, 1163 s
   PASS  routing      6 of 6 items passed, 1349 s
   PASS  macros       15 of 15 items passed, 1681 s
   PASS  ir           2 of 2 items passed, 1823 s
   PASS  gatesim      24 of 24 items passed, 1906 s
   PASS  exceptions   3 of 3 items passed, 1930 s
   PASS  constrained  26 of 26 items passed, 1932 s
   PASS  clocks       15 of 15 items passed, 1932 s
   PASS  sdc          30 of 30 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 3288 s
   PASS  drc          3 of 3 items passed, 4492 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bpa_top: 30 passed; not applicable: frozen, antenna, rebuil
