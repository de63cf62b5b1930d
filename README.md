<!-- ---------------------------------------------------------------------
README.md
Paulownia-BPA block overview and status
---------------------------------------------------------------------- -->

# Paulownia-BPA

Paulownia-BPA is the coherent receive buffer pool allocator of a SmartNIC. It
hands 32-bit buffer handles to four receive-queue clients and takes them back,
from 192 pools (48 in each of four identical slices). The top of each pool is a
64-byte line held over an AMBA CHI request-node port, so host cores can free
buffers into it by compare-and-swap. Each slice sustains one pop and one push
per cycle. The design is built in ASAP7 as two levels: `bpa_slice`, hardened
once and placed four times, and `bpa_top`, which holds the crossbar, the CHI
node, the staging and descriptor SRAMs, the configuration decoder and the DMA
refill port. Revision A0 runs at 1.30 ns; revision B0 (1.25 ns) follows by
timing ECO on the routed A0 databases.

![Routed bpa_top with its four slices](doc/img/bpa_top.png)

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn from the routed top layout of build T19 (flow of commit 06613c4), whose DEF has the checksum of the release 1.1 run's (commit 1d48d09).

## Status

**Release 1.1, commit 1d48d09, is signed off. Both levels pass at A0 and
B0 (SIGNOFF PASS in all four release runs), and the project's checks
pass.** One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
that commit, with an empty build folder, built both levels from synthesis
and judged them in 4,085 s. Every figure below is from that run (runs S21,
S22, T20 and T21 of runs/release_1_1.rst) unless a row names another run.
An earlier release run, of commit d7dd1d9, failed the top's electrical
check on the unbuffered clock pins, which commit 06613c4 mended
(runs/release_1_1.rst, sections 5 and 6).
Release 1.1 keeps the RTL, outline, macro places, pins and power grid of
release 1.0, and the testbench as locked.

- Hold buffers: the repair pads only the ends under a margin derived in
  each level's settings, and the top uses the delay cells as the slice
  does. The routed top holds 2,940 hold buffers (9,640 in release 1.0) and
  the slice 1,791 (4,073), and both levels' setup slack grew.
- Clock: one port buffer at each clock pin drives the clock mux, in place
  of the tree builder's two buffers, which brings the slices' clock pins
  24 ps and the top's flops 11 ps earlier at SS. doc/floorplan.rst
  section 7.1 derives the insertion delay of each level. The top's flops stay at 550.2 ps at SS, above the aim of 400 ps,
  because they wait for the slices' flops, and no trunk of the project's
  own replaces the tree builder's.
- Scan enable: the capture mode takes `scan_en` from the tester, so its
  change is timed into every scan flop and clock gate (doc/integration.rst
  section 8.1). The worst is +12.1 ps of hold at FF in flat timing.
- Checks: the routed A0 flat timing is judged at 0 ps with hold, as B0 is,
  and the SLVT share and scan shift are measured on the B0 databases too.
- CI: `make -j3 ci` passed in 560 s from a fresh clone of commit d7dd1d9
  with an empty HOME, at the lowest priority beside a release build. The
  commits after it change the top's tree stage and documents only, which
  CI does not run.
- Open items stand in `signoff/pending` under keys of the project's own,
  which the sign-off command reports and does not judge: the top's clock
  latency aim, the planned trunk, the unchanged hold gap at the CHI input
  registers (51.2 ps), the chip's share of the supply drop ahead of the
  bumps, the typical-only SRAM views and the pipeline model's differences
  from the RTL (doc/models.rst, section 3).

## Release 1.1

Release 1.1 is commit 1d48d09. The table gives the verdict of each release
run.

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/bpa_slice.toml` | S21 | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b0.toml` | S22 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_top.toml` | T20 | **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable) |
| `signoff/bpa_top_b0.toml` | T21 | **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable) |

The release's own targets are given below against release 1.0. Hold
buffers, cells, cell area and clock arrivals come from `make cell-kinds`
and `make clock-latency` on the routed A0 databases of builds S16 and T19,
whose DEFs have the release run's checksums. Flat timing is `make
flat-timing FLAT_STAGE=6_final` and `make flat-timing-b0` in the release
run.

| Figure | Release 1.0 | Target | Release 1.1 | Release 1.1 run (commit) | Status |
|---|---|---|---|---|---|
| Hold buffers, routed top A0 | 9,640 | at most 3,200 | 2,940 | T19, `make cell-kinds` (06613c4) | closed |
| Hold buffers, routed slice A0 | 4,073 | at most 2,036 | 1,791 | S16, `make cell-kinds` (45ce79e) | closed |
| Sign-off, release runs of the four configurations | PASS | PASS | PASS | S21, S22, T20, T21 (1d48d09) | closed |
| Flat setup, A0 / B0 | +56.0 / +6.0 ps | slack >= 0 | +104.9 / +54.9 ps | release run (1d48d09) | closed |
| Flat hold, every mode, A0 / B0 | +10.8 / +10.8 ps | slack >= 0 | +4.4 / +6.8 ps | release run (1d48d09) | closed |
| B0 ECO, instances changed, slice / top | 0 / 2 | at most 4%, proven equal | 2 (0.005%) / 0, proven equal | S22, T21, `make eco-report` (1d48d09) | closed |
| Workload power with slices, A0 / B0 | 359.6 / 367.7 mW | at most 1.0's | 359.2 / 367.3 mW | T20, T21 (1d48d09) | closed |
| Slice workload power, A0 / B0 | 85.1 / 87.0 mW | at most 1.0's | 85.0 / 86.9 mW | S21, S22 (1d48d09) | closed |
| Routed cells, slice / top | 40,752 / 42,807 | | 38,540 / 36,378 | S21, T20 (1d48d09) | reported |
| Cell area, slice / top | 6,617.0 / 5,980.5 um² | | 6,480.9 / 5,436.1 um² | S21, T20 (1d48d09) | reported |
| Clock tree buffers, slice / top | 1,396 / 453 | | 1,396 / 473 | S16, T19, `make cell-kinds` | reported |
| Clock power, A0, slice / top's own tree | 2.33 / 2.20 mW | | 2.33 / 2.27 mW | S21, T20 (1d48d09) | reported |
| Mean flop clock arrival at SS, slice / top | 291.1 / 561.2 ps | top below 400 ps (aim) | 289.4 / 550.2 ps | S16, T19, `make clock-latency` | open, in `signoff/pending` |
| Early-to-late gap at the CHI input registers, FF | 52.6 ps | | 51.2 ps | T19, `scripts/hold_paths.tcl` | open, in `signoff/pending` |

Release 1.0's column comes from its release runs S13, S14, T11 and T12
(commit 3d56101), except the hold buffers, clock arrivals, clock power and
CHI gap, which were measured on a rebuild of the release 1.0 layouts at
commit 6db59b6, whose routed DEFs equal the release's.

Clock power is the power check's own clock share, in the sustained
workload: 2.7% of the slice's power in both releases, and 0.6% of the
top's with its slices. Clock arrivals are `make
clock-latency`, and the hold gap `scripts/hold_paths.tcl`
(runs/release_1_1.rst, section 2).

The table gives the targets of both revisions against the release run of
commit 1d48d09 (S21, T20, S22, T21), and every row of it is closed. Slack
is the worst over the slow, typical and fast corners in ps, at the period
of the row's revision.

| Target | Limit | Slice A0 | Top A0 | Slice B0 | Top B0 |
|---|---|---|---|---|---|
| Period of `clk` | 1.30 ns A0, 1.25 ns B0 | 1.30 | 1.30 | 1.25 | 1.25 |
| Setup, func | slack >= 0 | +121.3 | +113.4 | +71.3 | +63.4 |
| Hold, func | slack >= 0 | +1.4 | +10.3 | +6.0 | +10.3 |
| Setup, shift and capture | slack >= 0 | +8,556.2 | +5,267.3 | +8,560.3 | +5,267.3 |
| Hold, shift and capture | slack >= 0 | +1.4 | +10.3 | +6.0 | +10.3 |
| Flat setup, func, across levels | slack >= 0 | | +104.9 | | +54.9 |
| Flat hold, every mode, across levels | slack >= 0 | | +4.4 | | +6.8 |
| IR drop, VDD / VSS | slice 0.8%, top 2.2% | 0.69% / 0.75% | 1.51% / 1.67% | 0.72% / 0.78% | 1.55% / 1.70% |
| SLVT share | at most 32% | 0.2% | 0.5% | 0.2% | 0.5% |
| Instances changed by the ECO | at most 4% | | | 2 (0.005%) | 0 (0.000%) |
| Cells, synthesis | plan 26,000 slice, 16,000 top; at most 1.5 times the locked count | 32,041 | 25,585 | 32,041 | 25,585 |
| Cells, routed | | 38,540 | 36,378 | 38,542 | 36,378 |
| Die area | slice at most 17,090 um², top box at most 133,820 um² | 17,087.3 | 133,810 | 17,087.3 | 133,810 |
| Port register skew | at most 65 ps (62.5 at B0) | 19.3 | 11.8 | 19.3 | 11.8 |
| Clock-pin slew, TT | at most 60 ps | 36.1 | 33.7 | 36.1 | 33.7 |
| Workload power | | 85.0 mW | 359.2 mW with slices | 86.9 mW | 367.3 mW with slices |
| DRC, LVS, routing, electrical | clean (the kit has no antenna rules) | pass | pass | pass | pass |
| Scan shift | every bit | 8 chains, 9,110 flops | 36 chains, 44,160 flops | 8 chains, 9,110 flops | 36 chains, 44,160 flops |
| Pops and pushes per slice per cycle | at least 2.0 | 2.000 | | | |
| Uncontended pop and push latency | pop at most 9 cycles | 7, 7 | | | |
| Coverage, lines and branches | 90% | 100%, 99.5% | 99.7%, 99.3% | 100%, 99.5% | 99.7%, 99.3% |
| Mutants, all and control, release bench | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |

SLVT share and scan shift come from the project's checks in the same run,
on the A0 and B0 databases. The slice's A0 hold of +1.4 ps at FF is thin:
sign-off reads its worst end 3 ps below the flow's final report, which the
derived margin does not cover (runs/release_1_1.rst, section 7). `make
handoff` built the four hand-off folders at the release commit, and `make
eco-report` tables the B0 ECO rounds (runs/release_1_1.rst, section 8).
doc/integration.rst is the datasheet for chip integration.

Release 1.1 changed the hold repair, the clock pins' tree, the capture
constraints, the project's checks and the record target; the runs that
decided each change are in runs/release_1_1.rst. Release 1.0 is rebuilt
from its own commit, as a fresh clone with an empty build folder:

    git clone REPOSITORY paulownia-1.0 && cd paulownia-1.0
    git checkout 3d56101
    make signoff SIGNOFF_FLAGS=--release

## Release 1.0

Release 1.0 is commit 3d56101. `make signoff SIGNOFF_FLAGS=--release` ran
once from a fresh clone of it with an empty build folder. It built both
levels and revisions, ran the B0 ECO of each level, the project's checks
and flat timing, and then a release run of each configuration
(runs/release_1_0.rst, section 5). An earlier release run of the same
layouts, at commit 5965adc, failed at the top on the recorded power alone,
which had been recorded before the slices' runs (section 4).

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/bpa_slice.toml` | S13 | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b0.toml` | S14 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_top.toml` | T11 | **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable) |
| `signoff/bpa_top_b0.toml` | T12 | **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable) |

The table gives the targets of both revisions against that run. Slack is
the worst over the slow, typical and fast corners in ps, at the period of
the row's revision. Flat timing is `make flat-timing` and `make
flat-timing-b0` on the routed top with its four routed slices.

| Target | Limit | Slice A0 | Top A0 | Slice B0 | Top B0 |
|---|---|---|---|---|---|
| Period of `clk` | 1.30 ns A0, 1.25 ns B0 | 1.30 | 1.30 | 1.25 | 1.25 |
| Setup, func | slack >= 0 | +77.9 | +72.9 | +27.9 | +22.9 |
| Hold, func | slack >= 0 | +10.7 | +12.7 | +10.7 | +13.0 |
| Setup, shift and capture | slack >= 0 | +8,516.9 | +5,215.8 | +8,516.9 | +5,215.8 |
| Hold, shift and capture | slack >= 0 | +10.7 | +17.5 | +10.7 | +17.5 |
| Flat setup, func, across levels | slack >= 0 | | +56.0 | | +6.0 |
| Flat hold, every mode, across levels | slack >= 0 | | +10.8 | | +10.8 |
| IR drop, VDD / VSS | slice 0.8%, top 2.2% | 0.69% / 0.75% | 1.51% / 1.67% | 0.72% / 0.78% | 1.55% / 1.71% |
| SLVT share | at most 32% | 0.2% | 0.1% | 0.2% | 0.1% |
| Instances changed by the ECO | at most 4% | | | 0 (0.000%) | 2 (0.004%) |
| Cells, synthesis | plan 26,000 slice, 16,000 top; at most 1.5 times the locked count | 32,041 | 25,585 | 32,041 | 25,585 |
| Cells, routed | | 40,752 | 42,807 | 40,752 | 42,809 |
| Hold buffers, routed (open: more than their function needs) | | 4,073 | 9,640 | 4,073 | 9,642 |
| Placed cells, all levels | about 120,000 | | 153,575 | | 153,575 |
| Slice utilization, routed | 53% | 53.3% | | 53.3% | |
| Die area | slice at most 17,090 um², top box at most 133,820 um² | 17,087.3 | 133,810 | 17,087.3 | 133,810 |
| Port register skew | at most 65 ps (62.5 at B0) | 17.1 | 11.5 | 17.1 | 11.5 |
| Clock-pin slew, TT | at most 60 ps | 35.9 | 33.1 | 35.9 | 33.1 |
| Workload power | | 85.1 mW | 359.6 mW with slices | 87.0 mW | 367.7 mW with slices |
| DRC, LVS, routing, electrical | clean (the kit has no antenna rules) | pass | pass | pass | pass |
| Scan shift, 36 chains | every bit | 8 chains, 9,110 flops | 36 chains, 44,160 flops | | |
| Pops and pushes per slice per cycle | at least 2.0 | 2.000 | | | |
| Pop stream, push stream | at least 1.0 each | 1.000, 1.000 | | | |
| Uncontended pop and push latency | pop at most 9 cycles | 7, 7 | | | |
| Coverage, lines and branches | 90% | 100%, 99.5% | 99.7%, 99.3% | 100%, 99.5% | 99.7%, 99.3% |
| Mutants, all and control, release bench | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |

SLVT share, utilization and scan shift come from the project's checks in
the same run, and the B0 ECO swapped no cell's threshold voltage. The hold
buffers are counted by `make cell-kinds` on the A0 databases of commit
732683f, whose routed DEFs are the release's files, and B0 adds the ECO's
two at the top. Every row but the hold buffers is closed. `make
handoff` built the four hand-off folders in that checkout at the clean
release commit, and `make eco-report` tables the B0 ECO rounds
(runs/release_1_0.rst, sections 6 and 7). doc/integration.rst is the
datasheet for chip integration.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with Verilator, OpenROAD, KLayout and
Debian's `rumur` for the protocol models.

The test command is `make -j3 ci`, which `.ci/run` calls. It runs the lock,
design, bench, coverage and mutant checks of both levels side by side, at 10
cores each, takes the slice through placement with its
checks and the equivalence proof, holds the placed slice to the floorplan and
scan targets, and runs the early sign-off check of each level. The same
function checks then run on the revision B1 sources of both levels, which
`make b1-sources` copies from `rtl/`, `tb/` and `model/` and patches from
`eco/b1/`. Other targets are listed below.

| Target | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each, the project's checks, flat timing and a release run of the sign-off command on each level and revision |
| `make signoff-record` | The sign-off figures of every level and revision, written to `runs/signoff.csv`, which a release run compares with |
| `make handoff` | One hand-off folder for each level and revision in `build/handoff/`, with a manifest of checksums, make targets and commit |
| `make eco-report` | The B0 ECO rounds of both levels against the 4% limit, in `build/handoff/eco_report.rst` |
| `make cell-kinds` | The cells of each routed level by kind, from synthesis to routing |
| `make clock-latency` | The clock arrivals at each routed level's flops, clock gates, SRAMs and slice pins, at SS and FF |
| `make hold-groups` | The hold buffers of each routed level by the cell that they feed |
| `make bench` | Every bench run in Verilator: the twelve sign-off runs and four more |
| `make bench-four-state`, `make xcheck` | The bench and the reset check in four-state simulation |
| `make model` | The message-level and pipeline protocol models |
| `make synth place` | Synthesis and placement of both levels |
| `make views-slice checks-slice` | The slice to GDS, its hand-off views and own checks |
| `make views-top checks-top` | The top to GDS, its hand-off views, scan shift and own checks |
| `make checks-slice-b0 checks-top-b0` | The A0 DEFs against the release 1.1 checksums, and scan shift and SLVT share of the B0 databases |
| `make flat-timing FLAT_STAGE=6_final` | Flat timing of the routed top with its four routed slices |

`build/` holds every result and is never committed. The specification is
`doc/spec.rst`, the port and register contract `doc/interface.rst`, the plan
review `doc/design_review.rst`, the floorplan derivation `doc/floorplan.rst` and
the models `doc/models.rst`. `runs/` records the deciding runs, with excerpts
of the sign-off reports.
