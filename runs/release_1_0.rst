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
equivalent for all that the bench drives (doc/spec.rst, section 16), and
acquire.v:177 led to the full-line fill of test refill_spill (commit
288ccfc), which fails on it.

4. Record and release runs
==========================

The first ``make signoff`` from a clean checkout of commit ac602bf built
both levels and revisions, ran the project's checks and then stopped at
each sign-off run, because the command refuses ``--release`` with
``--record`` (1,732 s in all). Four record runs on that build wrote
``runs/signoff.csv`` (commit 5965adc), and ``make signoff
SIGNOFF_FLAGS=--release`` then ran in the same checkout at commit 5965adc,
whose stages were current, so only the checks and the sign-off runs ran.
The revisions of a level ran side by side on seven cores each.

.. code-block:: text

   SIGNOFF PASS bpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table gives the main figures of the release runs.

============ ======= ======== ======== ============== ======== ============
Run          Period  Setup    Hold     IR VDD / VSS   Power    Verdict
============ ======= ======== ======== ============== ======== ============
S11 slice A0 1.30 ns +77.9 ps +10.7 ps 0.69% / 0.75%  85.1 mW  PASS
S12 slice B0 1.25 ns +27.9 ps +10.7 ps 0.72% / 0.78%  87.0 mW  PASS
T9 top A0    1.30 ns +72.9 ps +12.7 ps see below      359.6 mW FAIL      
T10 top B0   1.25 ns +22.9 ps +13.0 ps see below      367.7 mW FAIL      
============ ======= ======== ======== ============== ======== ============

At both slice runs, coverage is 100% of lines and 99.5% of branches, and
the mutant check catches 28 of 30 and 18 of 20. The project's checks of
``make signoff`` passed: 10 of 10 slice and 43 of 43 top floorplan and scan
checks, the scan shift of 36 chains (44,160 flops), the four-state reset
check and both flat timing runs.

5. B0 ECO
=========

The slice's round changed no instance of 44,249, and the top's added two
hold buffers to 44,619 instances (0.004%, against 4%). Both rounds were
proved equal to their start netlists. The rebuilt A0 slice meets 1.25 ns
with no change (setup +27.9 ps in S12).

Both top release runs end SIGNOFF FAIL on the record check alone (29 and
30 checks passed). The record runs were made before the slices' whole runs,
so their top power counted the top's own cells only (19.291 and 19.812 mW),
while the release runs, after the slices passed, count the slices as well
(359.55 and 367.68 mW). The top's power must be recorded again after the
slice runs, and the top's release runs repeated.

6. Not run
==========

The CI time on a quiet machine was not measured (runs/ci_time.rst).
