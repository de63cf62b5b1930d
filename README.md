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

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn from the routed top layout of the build at commit 4465b15, with the hold repair and clock pins of release 1.1.

## Status

**Release 1.0, commit 3d56101, is signed off. Both levels pass at A0 and
B0 (SIGNOFF PASS in all four release runs), and the project's checks
pass.** One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
that commit built both levels from synthesis and judged them in 8,298 s.
Every figure below is from that run (runs S13, S14, T11 and T12 of
runs/release_1_0.rst) unless a row names another run. Nothing stands in
`signoff/pending`. The commits after 3d56101 change documents and a
comment of `flow/handoff.tcl`, add the timing script
`scripts/hold_paths.tcl` and name each bench test once in the run
selection of `tb/bpa_tb.sv`, so no layout or sign-off figure differs.

- RTL: the RTL frozen at commit b44e211 changed once after the freeze, at
  commit d1fe650, for two findings that each failed a directed bench run
  (doc/design_review.rst, RF-1 and RF-2). The refill and spill marks moved
  from 4 and 12 to 3 and 13, so that a pool at rest no longer moves a row
  out and back, and a line repacked by its fill is held dirty. The outline
  stayed as frozen. The other two findings after the freeze (RF-3, RF-4)
  changed the specification, and each of the four has its directed test.
- Mutants: each survivor of the earlier draws now fails a test, or is shown
  equivalent for all that the bench drives by a bench check that the header
  state never holds 6 or 7 (doc/spec.rst, section 16). Four of these tests
  are extra benches, which a release does not count. Without them the
  release runs still meet the bars, with 28 of 30 and 18 of 20 caught at the
  slice and 29 of 30 and 18 of 20 at the top.
- Hold buffers are 10% of the slice's cells and 22.5% of the top's. Most of
  the top's guard the CHI and crossbar port registers. The port budgets
  launch an input at a reference register's early clock arrival and the
  port register captures it at its late one, and the timer gives a delay
  set against a reference pin none of the reconvergence credit (41 to 48 ps)
  that register pairs get, so each input bit makes up about 53 ps
  (runs/hold_repair.rst, section 4). A repair limited to missed ends halved
  the buffers but left 1.8 ps of hold at the top and was not taken. A
  shallower top tree, which would shrink that gap, was not tried, so this
  kind stays larger than its function needs and is open.
- CI: `make -j3 ci` passed in 802 s from a fresh clone of commit 71482ef,
  beside a release build on the same machine, and in 912 s from one of
  commit af3ee7f, against the aim of about 1,200 s. Each bench test now
  runs in a process of its own, which cut a build of the top's bench from
  over 12 min to 73 s (runs/ci_time.rst, section 4).
- Open besides the hold buffers: no mode times a change of `scan_en`, the
  chip's share of the supply drop ahead of the bumps is not set, every
  figure through an SRAM rests on the kit's typical-only macro views, and
  the pipeline model does not yet hold all of its rules
  (doc/integration.rst, section 11, and doc/spec.rst, sections 15 and 16).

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
scan targets, and runs the early sign-off check of each level. Other targets
are listed below.

| Target | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each, the project's checks, flat timing and a release run of the sign-off command on each level and revision |
| `make signoff-record` | The sign-off figures of every level and revision, written to `runs/signoff.csv`, which a release run compares with |
| `make handoff` | One hand-off folder for each level and revision in `build/handoff/`, with a manifest of checksums, make targets and commit |
| `make eco-report` | The B0 ECO rounds of both levels against the 4% limit, in `build/handoff/eco_report.rst` |
| `make cell-kinds` | The cells of each routed level by kind, from synthesis to routing |
| `make bench` | Every bench run in Verilator: the twelve sign-off runs and four more |
| `make bench-four-state`, `make xcheck` | The bench and the reset check in four-state simulation |
| `make model` | The message-level and pipeline protocol models |
| `make synth place` | Synthesis and placement of both levels |
| `make views-slice checks-slice` | The slice to GDS, its hand-off views and own checks |
| `make views-top checks-top` | The top to GDS, its hand-off views, scan shift and own checks |
| `make flat-timing FLAT_STAGE=6_final` | Flat timing of the routed top with its four routed slices |

`build/` holds every result and is never committed. The specification is
`doc/spec.rst`, the port and register contract `doc/interface.rst`, the plan
review `doc/design_review.rst`, the floorplan derivation `doc/floorplan.rst` and
the models `doc/models.rst`. `runs/` records the deciding runs, with excerpts
of the sign-off reports.
