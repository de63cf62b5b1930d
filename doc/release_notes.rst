.. ======================================================================
.. release_notes.rst
.. Releases of the block, their runs and targets
.. ======================================================================

============================
Paulownia-BPA release notes
============================

A release is one commit from which ``make signoff SIGNOFF_FLAGS=--release``,
run once from a fresh clone with an empty build folder, builds every level and
revision of the block and judges each sign-off configuration. The releases
are given newest first, and each is rebuilt from its own commit by the
commands at the end of its section.

1. Release 1.3
==============

1.1 Release run
---------------

Release 1.3 is commit 9d5456a. It adds revision C0, the 900 MHz grade
(``clk`` at 1.111 ns), at both levels, built again from synthesis with B1's
function, and keeps A0, B0 and B1 as released. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit, with an empty
build folder, built the eight configurations and judged the four slices.
The four top runs were stopped in their DRC check, some 80 to 90 windows
into it, when the session that ran them closed, so the release has no top
verdict and C0 is not signed off at the top in it (``runs/release_1_3.rst``).
A0's routed DEFs carried the release 1.1 checksums in the same run.

The table gives the verdict of each release run.

============================= =========== =====================================================================================
Configuration                 Release run Verdict
============================= =========== =====================================================================================
``signoff/bpa_slice.toml``    S33         **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b0.toml`` S34         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b1.toml`` S35         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_c0.toml`` S36         **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_top.toml``      T33         stopped in DRC, no verdict
``signoff/bpa_top_b0.toml``   T34         stopped in DRC, no verdict
``signoff/bpa_top_b1.toml``   T35         stopped in DRC, no verdict
``signoff/bpa_top_c0.toml``   T36         stopped in DRC, no verdict
============================= =========== =====================================================================================

Before the release, the C0 top's record run on the same layout passed its
bench, size, placement, routing, slack, power, constrained and exceptions
checks: setup +30.9 ps, hold +9.0 ps, 393.0 mW with its slices. The slice
C0 release run gave setup +96.2 ps, hold +5.6 ps and 92.9 mW, and flat
timing of C0 +20.0 ps of setup and +3.7 ps of hold after the top's hold ECO.

1.2 Changes
-----------

- Revision C0 at both levels: constraints at 1.111 ns with the slice's
  ports split in half, flow settings of its own over A0's scripts, sign-off
  configurations without a frozen table, the project's checks, flat timing
  and hand-off folders.
- The C0 slice's M5 straps at 2.7 um, which took its VSS drop from 0.85% to
  0.44%.
- Spare groups placed during placement at each C0 level, at the finest
  pitch within 2%, and the reach at 1.111 ns derived.
- A scripted hold ECO stage on the routed C0 top, which put one delay cell
  ahead of ``u_chi_rn.rxrsp_head_q[0]``.
- A planned clock trunk for the C0 top, built, timed and not taken.
- The LR-4 case as a directed check of the B1 bench.
- ``make signoff`` judging all eight configurations, four of a level side by
  side.

1.3 Rebuild
-----------

The release is rebuilt from its own commit, as a fresh clone with an empty
build folder: ``git checkout 9d5456a``, then ``make signoff
SIGNOFF_FLAGS=--release``.

2. Release 1.2
==============

2.1 Release run
---------------

Release 1.2 is commit b3d8a03. It adds revision B1 at both levels, a
metal-only functional ECO on B0's routed databases, so that B1 reuses B0's
base layers, and has the B0 round place the spare cells that B1 uses. A0
stays as released. One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of that commit, with an empty build folder, built A0, B0 and B1 of both
levels and judged them in 5,840 s. Every figure of this section is from that
run (runs S26 to S28 and T25 to T27 of ``runs/release_1_2.rst``) unless a row
names another run. A0 is release 1.1's layout, unchanged: its routed DEFs
carry the release 1.1 checksums.

Both levels pass at A0, B0 and B1, and the project's checks pass. The table
gives the verdict of each release run.

============================= =========== =====================================================================================
Configuration                 Release run Verdict
============================= =========== =====================================================================================
``signoff/bpa_slice.toml``    S26         **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b0.toml`` S27         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b1.toml`` S28         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_top.toml``      T25         **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable)
``signoff/bpa_top_b0.toml``   T26         **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable)
``signoff/bpa_top_b1.toml``   T27         **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable)
============================= =========== =====================================================================================

2.2 Changes
-----------

B1 adds two functional fixes, made in metal alone on the routed B0
databases: the slice's refill evaluation counts a line as 15 while the line
is not held or a backing row is in flight, and the top refuses a ``DESC``
write with a reserved bit set (status 2). The B0 round now places spare cell
groups, 560 cells in the slice and 672 at the top, which B1 draws on: 26 in
the slice (25 gates and a scan flop) and 58 at the top. No cell of B0 is
added, removed, resized or moved by B1, and each B1 netlist is proven equal
to the synthesis of the patched RTL.

Release 1.2 changed the following from release 1.1.

- B1 function (specification section 15, interface sections 5 and 6). The
  RTL, bench and model changes are the patches of ``eco/b1/``, which ``make
  b1-sources`` applies to copies, so ``rtl/``, ``tb/`` and ``model/`` keep
  A0's function and ``signoff lock`` passes. The checks of both changes are
  in the ``dma_refill`` and ``config`` runs; both runs fail on the unpatched
  RTL and every run passes on the patched one (``runs/b1_function.rst``). The
  review's findings LR-1 to LR-5 stand in "Paulownia-BPA design review" with
  the run or check that covers each.
- Spare cells (floorplan section 8). A group holds an SDFHx1, AOI22x1,
  NAND2x1, NOR2x1, BUFx2 and INVx1 on a TIELOx1, every input tied and every
  output open, the flop's clock, data and scan inputs too, so B0's tree and
  chains are unchanged. The B0 round places 80 groups in the slice (12.96
  um pitch) and 96 at the top (17.28 um), which puts every register within
  the 27 um reach of a group. The scan check lists each spare flop by name
  as off the chains and fails on any other unchained flop.
- B1 metal ECO (``runs/b1_metal.rst``). ``scripts/eco_patch.py`` finds the
  registers whose next state differs between B0 and the synthesis of the
  patched RTL, builds the patch of ``eco/b1/*.eco`` over the B0 registers
  and maps it onto the nearest spares. ``flow/eco/slice_b1.tcl`` and
  ``top_b1.tcl`` connect them on the B0 databases, fill included, and route
  only the nets whose connections changed. The slice's new evaluation bit
  sits on spare_g049_flop, clocked from the leaf net ``clknet_leaf_107_clk``
  (whose arrival rose 3.5 ps and spread from 0.5 to 0.7 ps at SS) and
  inserted into a scan chain. The B1 slice's views and GDS replace B0's in
  the top's B1.
- ``make signoff``, ``make handoff`` and ``make eco-report`` cover all six
  configurations, and CI runs the B1 function checks.

The picture below shows the B1 slice drawn from its DEF (build at commit
867a4cc, whose B1 flow equals the release's): logic grey, SRAMs yellow,
spare cells cyan, and the spares that B1 connects magenta in grey squares,
west of the middle.

.. image:: img/bpa_slice_b1.png
   :alt: Routed B1 slice with its spare cells

2.3 Targets
-----------

The table gives the targets of all three revisions against the release run
of commit b3d8a03. Slack is the worst over the slow, typical and fast
corners in ps, at the period of the row's revision. Flat timing is ``make
flat-timing FLAT_STAGE=6_final``, ``make flat-timing-b0`` and ``make
flat-timing-b1``, and utilization, SLVT share and scan shift are the
project's checks, all in the same run.

=============================================== ===================================================== ===================== ======================= ========================== ============================ ========================== ============================ ========
Target                                          Limit                                                 Slice A0              Top A0                  Slice B0                   Top B0                       Slice B1                   Top B1                       Status
=============================================== ===================================================== ===================== ======================= ========================== ============================ ========================== ============================ ========
Period of ``clk``                               1.30 ns A0, 1.25 ns B0 and B1                         1.30                  1.30                    1.25                       1.25                         1.25                       1.25                         closed
Setup, func                                     slack >= 0                                            +121.3                +113.4                  +71.3                      +63.0                        +68.5                      +63.8                        closed
Hold, func                                      slack >= 0                                            +1.4                  +10.3                   +6.0                       +10.3                        +6.0                       +10.3                        closed
Setup, shift and capture                        slack >= 0                                            +8,556.2              +5,267.3                +8,560.3                   +5,267.3                     +8,557.5                   +5,267.3                     closed
Hold, shift and capture                         slack >= 0                                            +1.4                  +10.3                   +6.0                       +10.3                        +6.0                       +10.3                        closed
Flat setup, func, across levels                 slack >= 0                                                                  +104.9                                             +55.0                                                   +42.4                        closed
Flat hold, every mode, across levels            slack >= 0                                                                  +4.4                                               +6.8                                                    +6.9                         closed
IR drop, VDD / VSS                              slice 0.8%, top 2.2%                                  0.69% / 0.75%         1.51% / 1.67%           0.72% / 0.78%              1.55% / 1.70%                0.72% / 0.78%              1.55% / 1.70%                closed
Slice utilization, routed, spare cells included 53% +/- 2                                             52.2%                                         52.8%                                                   52.8%                                                   closed
Spare cells, share of cells and cell area       at most 2% each                                                                                     1.43%, 1.03%               1.81%, 1.47%                 1.43%, 1.03%               1.81%, 1.47%                 closed
Instances added or changed by the ECO           B0 at most 4%; B1 0                                                                                 562 (1.34%)                672 (1.76%)                  0                          0                            closed
Cells added, removed, resized, moved (frozen)   B1 goals 0                                                                                          562, 0, 0, 0               672, 0, 0, 0                 0, 0, 0, 0                 0, 0, 0, 0                   closed
Spare cells used by B1, left                                                                                                                                                                                26, 534                    58, 614                      reported
Nets rerouted against the start                                                                                                                     224                        211                          91                         298                          reported
SLVT share                                      at most 32%                                           0.2%                  0.5%                    0.2%                       0.5%                         0.2%                       0.5%                         closed
Cells, routed                                                                                         38,540                36,378                  39,102                     37,050                       39,102                     37,050                       reported
Cell area                                                                                             6,480.9 um²           5,436.1 um²             6,548.7 um²                5,517.3 um²                  6,548.7 um²                5,517.3 um²                  reported
Die area                                        slice at most 17,090 um², top box at most 133,820 um² 17,087.3              133,810                 17,087.3                   133,810                      17,087.3                   133,810                      closed
Workload power                                                                                        85.0 mW               359.2 mW with slices    86.9 mW                    367.3 mW with slices         86.9 mW                    367.4 mW with slices         reported
Clock power                                                                                           2.33 mW               2.27 mW                 2.43 mW                    2.36 mW                      2.43 mW                    2.36 mW                      reported
DRC, LVS, routing, electrical                   clean (the kit has no antenna rules)                  pass                  pass                    pass                       pass                         pass                       pass                         closed
Equivalence and rtl                             against the design's RTL                              pass                  pass                    pass                       pass                         pass, patched RTL          pass, patched RTL            closed
Scan shift                                      every bit                                             8 chains, 9,110 flops 36 chains, 44,160 flops 9,110 flops, 80 spares off 44,160 flops, 416 spares off 9,111 flops, 79 spares off 44,164 flops, 412 spares off closed
Four-state reset check, whole bench             pass                                                                        pass                                                                                                       pass (B1 copies)             closed
Coverage, lines and branches                    90%                                                   100%, 99.5%           99.7%, 99.3%            100%, 99.5%                99.7%, 99.3%                 100%, 99.5%                99.7%, 99.4%                 closed
Mutants, all and control                        85%, 70%                                              93.3%, 90.0%          96.7%, 90.0%            93.3%, 90.0%               96.7%, 90.0%                 93.3%, 90.0%               96.7%, 90.0%                 closed
Sign-off verdict                                SIGNOFF PASS                                          PASS                  PASS                    PASS                       PASS                         PASS                       PASS                         closed
=============================================== ===================================================== ===================== ======================= ========================== ============================ ========================== ============================ ========

Every figure of the table comes from the release run of commit b3d8a03
(S26 to S28 and T25 to T27), its project checks, and ``make eco-report`` in
the same checkout: the spare shares, used counts and rerouted nets from the
B0 and B1 change reports, the slice's spares counted once, as in one copy.
Every target row is closed; rows marked reported have no target. The open
items of the release are the rows of ``signoff/pending`` named in section
2.4. B1's utilization equals B0's, as it places no cell. The B1 metal report
names the layers whose shapes differ from B0: M1 to M6 and their vias in the
slice, M1 to M7 and their vias at the top; no supply net changed. ``make
handoff`` built the six hand-off folders in the release checkout
(``runs/release_1_2.rst``).

2.4 CI and open items
---------------------

``make -j3 ci`` passed in 987 s from a fresh clone of commit b3d8a03 with an
empty HOME, at the lowest priority beside the release build. It now also
runs lock, design, bench, coverage and mutants of both B1 configurations.

Open items stand in ``signoff/pending`` under keys of the project's own,
which the sign-off command reports and does not judge: the B1 patch's gates
come from a description of each RTL change and not from the synthesized
cones alone, the B1 router rerouted neighbours of the changed nets, and
release 1.1's items (the top's clock latency aim and planned trunk, the CHI
input hold gap, the supply-drop share, the typical-only SRAM views and the
pipeline model's differences).

2.5 Rebuild
-----------

Release 1.2 is rebuilt from its own commit, as a fresh clone with an empty
build folder:

.. code-block:: text

   git clone REPOSITORY paulownia-1.2 && cd paulownia-1.2
   git checkout b3d8a03
   make signoff SIGNOFF_FLAGS=--release

3. Release 1.1
==============

3.1 Release run
---------------

Release 1.1 is commit 1d48d09. The table gives the verdict of each release
run.

============================= =========== =====================================================================================
Configuration                 Release run Verdict
============================= =========== =====================================================================================
``signoff/bpa_slice.toml``    S21         **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b0.toml`` S22         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_top.toml``      T20         **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable)
``signoff/bpa_top_b0.toml``   T21         **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable)
============================= =========== =====================================================================================

3.2 Changes
-----------

Release 1.1 changed the hold repair, the clock pins' tree, the capture
constraints, the project's checks and the record target; the runs that
decided each change are in ``runs/release_1_1.rst``.

The release's own targets are given below against release 1.0. Hold
buffers, cells, cell area and clock arrivals come from ``make cell-kinds``
and ``make clock-latency`` on the routed A0 databases of builds S16 and T19,
whose DEFs have the release run's checksums. Flat timing is ``make
flat-timing FLAT_STAGE=6_final`` and ``make flat-timing-b0`` in the release
run.

================================================= ===================== ======================== ============================ ======================================= ============================
Figure                                            Release 1.0           Target                   Release 1.1                  Release 1.1 run (commit)                Status
================================================= ===================== ======================== ============================ ======================================= ============================
Hold buffers, routed top A0                       9,640                 at most 3,200            2,940                        T19, ``make cell-kinds`` (06613c4)      closed
Hold buffers, routed slice A0                     4,073                 at most 2,036            1,791                        S16, ``make cell-kinds`` (45ce79e)      closed
Sign-off, release runs of the four configurations PASS                  PASS                     PASS                         S21, S22, T20, T21 (1d48d09)            closed
Flat setup, A0 / B0                               +56.0 / +6.0 ps       slack >= 0               +104.9 / +54.9 ps            release run (1d48d09)                   closed
Flat hold, every mode, A0 / B0                    +10.8 / +10.8 ps      slack >= 0               +4.4 / +6.8 ps               release run (1d48d09)                   closed
B0 ECO, instances changed, slice / top            0 / 2                 at most 4%, proven equal 2 (0.005%) / 0, proven equal S22, T21, ``make eco-report`` (1d48d09) closed
Workload power with slices, A0 / B0               359.6 / 367.7 mW      at most 1.0's            359.2 / 367.3 mW             T20, T21 (1d48d09)                      closed
Slice workload power, A0 / B0                     85.1 / 87.0 mW        at most 1.0's            85.0 / 86.9 mW               S21, S22 (1d48d09)                      closed
Routed cells, slice / top                         40,752 / 42,807                                38,540 / 36,378              S21, T20 (1d48d09)                      reported
Cell area, slice / top                            6,617.0 / 5,980.5 um²                          6,480.9 / 5,436.1 um²        S21, T20 (1d48d09)                      reported
Clock tree buffers, slice / top                   1,396 / 453                                    1,396 / 473                  S16, T19, ``make cell-kinds``           reported
Clock power, A0, slice / top's own tree           2.33 / 2.20 mW                                 2.33 / 2.27 mW               S21, T20 (1d48d09)                      reported
Mean flop clock arrival at SS, slice / top        291.1 / 561.2 ps      top below 400 ps (aim)   289.4 / 550.2 ps             S16, T19, ``make clock-latency``        open, in ``signoff/pending``
Early-to-late gap at the CHI input registers, FF  52.6 ps                                        51.2 ps                      T19, ``scripts/hold_paths.tcl``         open, in ``signoff/pending``
================================================= ===================== ======================== ============================ ======================================= ============================

Release 1.0's column comes from its release runs S13, S14, T11 and T12
(commit 3d56101), except the hold buffers, clock arrivals, clock power and
CHI gap, which were measured on a rebuild of the release 1.0 layouts at
commit 6db59b6, whose routed DEFs equal the release's.

Clock power is the power check's own clock share, in the sustained
workload: 2.7% of the slice's power in both releases, and 0.6% of the
top's with its slices. Clock arrivals are ``make clock-latency``, and the
hold gap ``scripts/hold_paths.tcl`` (``runs/release_1_1.rst``, section 2).

3.3 Targets
-----------

The table gives the targets of both revisions against the release run of
commit 1d48d09 (S21, T20, S22, T21), and every row of it is closed. Slack
is the worst over the slow, typical and fast corners in ps, at the period
of the row's revision.

======================================= ================================================================= ===================== ======================= ===================== =======================
Target                                  Limit                                                             Slice A0              Top A0                  Slice B0              Top B0
======================================= ================================================================= ===================== ======================= ===================== =======================
Period of ``clk``                       1.30 ns A0, 1.25 ns B0                                            1.30                  1.30                    1.25                  1.25
Setup, func                             slack >= 0                                                        +121.3                +113.4                  +71.3                 +63.4
Hold, func                              slack >= 0                                                        +1.4                  +10.3                   +6.0                  +10.3
Setup, shift and capture                slack >= 0                                                        +8,556.2              +5,267.3                +8,560.3              +5,267.3
Hold, shift and capture                 slack >= 0                                                        +1.4                  +10.3                   +6.0                  +10.3
Flat setup, func, across levels         slack >= 0                                                                              +104.9                                        +54.9
Flat hold, every mode, across levels    slack >= 0                                                                              +4.4                                          +6.8
IR drop, VDD / VSS                      slice 0.8%, top 2.2%                                              0.69% / 0.75%         1.51% / 1.67%           0.72% / 0.78%         1.55% / 1.70%
SLVT share                              at most 32%                                                       0.2%                  0.5%                    0.2%                  0.5%
Instances changed by the ECO            at most 4%                                                                                                      2 (0.005%)            0 (0.000%)
Cells, synthesis                        plan 26,000 slice, 16,000 top; at most 1.5 times the locked count 32,041                25,585                  32,041                25,585
Cells, routed                                                                                             38,540                36,378                  38,542                36,378
Die area                                slice at most 17,090 um², top box at most 133,820 um²             17,087.3              133,810                 17,087.3              133,810
Port register skew                      at most 65 ps (62.5 at B0)                                        19.3                  11.8                    19.3                  11.8
Clock-pin slew, TT                      at most 60 ps                                                     36.1                  33.7                    36.1                  33.7
Workload power                                                                                            85.0 mW               359.2 mW with slices    86.9 mW               367.3 mW with slices
DRC, LVS, routing, electrical           clean (the kit has no antenna rules)                              pass                  pass                    pass                  pass
Scan shift                              every bit                                                         8 chains, 9,110 flops 36 chains, 44,160 flops 8 chains, 9,110 flops 36 chains, 44,160 flops
Pops and pushes per slice per cycle     at least 2.0                                                      2.000
Uncontended pop and push latency        pop at most 9 cycles                                              7, 7
Coverage, lines and branches            90%                                                               100%, 99.5%           99.7%, 99.3%            100%, 99.5%           99.7%, 99.3%
Mutants, all and control, release bench 26 of 30, 14 of 20                                                28 of 30, 18 of 20    29 of 30, 18 of 20      28 of 30, 18 of 20    29 of 30, 18 of 20
Sign-off verdict                        SIGNOFF PASS                                                      PASS                  PASS                    PASS                  PASS
======================================= ================================================================= ===================== ======================= ===================== =======================

SLVT share and scan shift come from the project's checks in the same run,
on the A0 and B0 databases. The slice's A0 hold of +1.4 ps at FF is thin:
sign-off reads its worst end 3 ps below the flow's final report, which the
derived margin does not cover (``runs/release_1_1.rst``, section 7). ``make
handoff`` built the four hand-off folders at the release commit, and ``make
eco-report`` tables the B0 ECO rounds (``runs/release_1_1.rst``, section 8).
"Paulownia-BPA integration notes" is the datasheet for chip integration.

3.4 Rebuild
-----------

Release 1.1 is rebuilt from its own commit, as a fresh clone with an empty
build folder:

.. code-block:: text

   git clone REPOSITORY paulownia-1.1 && cd paulownia-1.1
   git checkout 1d48d09
   make signoff SIGNOFF_FLAGS=--release

4. Release 1.0
==============

4.1 Release run
---------------

Release 1.0 is commit 3d56101. ``make signoff SIGNOFF_FLAGS=--release`` ran
once from a fresh clone of it with an empty build folder. It built both
levels and revisions, ran the B0 ECO of each level, the project's checks
and flat timing, and then a release run of each configuration
(``runs/release_1_0.rst``, section 5). An earlier release run of the same
layouts, at commit 5965adc, failed at the top on the recorded power alone,
which had been recorded before the slices' runs (``runs/release_1_0.rst``,
section 4). The table gives the verdict of each release run.

============================= =========== =====================================================================================
Configuration                 Release run Verdict
============================= =========== =====================================================================================
``signoff/bpa_slice.toml``    S13         **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_slice_b0.toml`` S14         **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable)
``signoff/bpa_top.toml``      T11         **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable)
``signoff/bpa_top_b0.toml``   T12         **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable)
============================= =========== =====================================================================================

4.2 Targets
-----------

The table gives the targets of both revisions against that run. Slack is
the worst over the slow, typical and fast corners in ps, at the period of
the row's revision. Flat timing is ``make flat-timing`` and ``make
flat-timing-b0`` on the routed top with its four routed slices.

=========================================================== ================================================================= ===================== ======================= ================== ====================
Target                                                      Limit                                                             Slice A0              Top A0                  Slice B0           Top B0
=========================================================== ================================================================= ===================== ======================= ================== ====================
Period of ``clk``                                           1.30 ns A0, 1.25 ns B0                                            1.30                  1.30                    1.25               1.25
Setup, func                                                 slack >= 0                                                        +77.9                 +72.9                   +27.9              +22.9
Hold, func                                                  slack >= 0                                                        +10.7                 +12.7                   +10.7              +13.0
Setup, shift and capture                                    slack >= 0                                                        +8,516.9              +5,215.8                +8,516.9           +5,215.8
Hold, shift and capture                                     slack >= 0                                                        +10.7                 +17.5                   +10.7              +17.5
Flat setup, func, across levels                             slack >= 0                                                                              +56.0                                      +6.0
Flat hold, every mode, across levels                        slack >= 0                                                                              +10.8                                      +10.8
IR drop, VDD / VSS                                          slice 0.8%, top 2.2%                                              0.69% / 0.75%         1.51% / 1.67%           0.72% / 0.78%      1.55% / 1.71%
SLVT share                                                  at most 32%                                                       0.2%                  0.1%                    0.2%               0.1%
Instances changed by the ECO                                at most 4%                                                                                                      0 (0.000%)         2 (0.004%)
Cells, synthesis                                            plan 26,000 slice, 16,000 top; at most 1.5 times the locked count 32,041                25,585                  32,041             25,585
Cells, routed                                                                                                                 40,752                42,807                  40,752             42,809
Hold buffers, routed (open: more than their function needs)                                                                   4,073                 9,640                   4,073              9,642
Placed cells, all levels                                    about 120,000                                                                           153,575                                    153,575
Slice utilization, routed                                   53%                                                               53.3%                                         53.3%
Die area                                                    slice at most 17,090 um², top box at most 133,820 um²             17,087.3              133,810                 17,087.3           133,810
Port register skew                                          at most 65 ps (62.5 at B0)                                        17.1                  11.5                    17.1               11.5
Clock-pin slew, TT                                          at most 60 ps                                                     35.9                  33.1                    35.9               33.1
Workload power                                                                                                                85.1 mW               359.6 mW with slices    87.0 mW            367.7 mW with slices
DRC, LVS, routing, electrical                               clean (the kit has no antenna rules)                              pass                  pass                    pass               pass
Scan shift, 36 chains                                       every bit                                                         8 chains, 9,110 flops 36 chains, 44,160 flops
Pops and pushes per slice per cycle                         at least 2.0                                                      2.000
Pop stream, push stream                                     at least 1.0 each                                                 1.000, 1.000
Uncontended pop and push latency                            pop at most 9 cycles                                              7, 7
Coverage, lines and branches                                90%                                                               100%, 99.5%           99.7%, 99.3%            100%, 99.5%        99.7%, 99.3%
Mutants, all and control, release bench                     26 of 30, 14 of 20                                                28 of 30, 18 of 20    29 of 30, 18 of 20      28 of 30, 18 of 20 29 of 30, 18 of 20
Sign-off verdict                                            SIGNOFF PASS                                                      PASS                  PASS                    PASS               PASS
=========================================================== ================================================================= ===================== ======================= ================== ====================

SLVT share, utilization and scan shift come from the project's checks in
the same run, and the B0 ECO swapped no cell's threshold voltage. The hold
buffers are counted by ``make cell-kinds`` on the A0 databases of commit
732683f, whose routed DEFs are the release's files, and B0 adds the ECO's
two at the top. Every row but the hold buffers is closed. ``make handoff``
built the four hand-off folders in that checkout at the clean release
commit, and ``make eco-report`` tables the B0 ECO rounds
(``runs/release_1_0.rst``, sections 6 and 7). "Paulownia-BPA integration
notes" is the datasheet for chip integration.

4.3 Rebuild
-----------

Release 1.0 is rebuilt from its own commit, as a fresh clone with an empty
build folder:

.. code-block:: text

   git clone REPOSITORY paulownia-1.0 && cd paulownia-1.0
   git checkout 3d56101
   make signoff SIGNOFF_FLAGS=--release
