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
timing ECO on the routed A0 databases, which also places spare cells, and
revision B1 (1.25 ns) makes two functional fixes in metal alone on the B0
databases.

![Routed bpa_top with its four slices](doc/img/bpa_top.png)

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn from the routed top layout of build T19 (flow of commit 06613c4), whose DEF has the checksum of the release 1.1 run's (commit 1d48d09).

## Status

**Release 1.2, commit b3d8a03, is signed off. Both levels pass at A0, B0
and B1 (SIGNOFF PASS in all six release runs), and the project's checks
pass.** One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
that commit, with an empty build folder, built A0, B0 and B1 of both levels
and judged them in 5,840 s. A0 is release 1.1's layout, unchanged: its
routed DEFs carry the release 1.1 checksums.

Open items stand in `signoff/pending` under keys of the project's own,
which the sign-off command reports and does not judge: the B1 patch's
gates come from a description of each RTL change and not from the
synthesized cones alone, the B1 router rerouted neighbours of the
changed nets, and release 1.1's items (the top's clock latency aim and
planned trunk, the CHI input hold gap, the supply-drop share, the
typical-only SRAM views and the pipeline model's differences).

## Release 1.2

Release 1.2 is commit b3d8a03. It adds revision B1 at both levels, a
metal-only functional ECO on B0's routed databases, so that B1 reuses B0's
base layers, and has the B0 round place the spare cells that B1 uses. A0
stays as released. The table gives the verdict of each release run.

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/bpa_slice.toml` | S26 | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b0.toml` | S27 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b1.toml` | S28 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_top.toml` | T25 | **SIGNOFF PASS** (30 passed; frozen, antenna, rebuilt, faults not applicable) |
| `signoff/bpa_top_b0.toml` | T26 | **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable) |
| `signoff/bpa_top_b1.toml` | T27 | **SIGNOFF PASS** (31 passed; antenna, rebuilt, faults not applicable) |

The table gives the targets of all three revisions against the release run
of commit b3d8a03. Slack is the worst over the slow, typical and fast
corners in ps, at the period of the row's revision. Flat timing is `make
flat-timing FLAT_STAGE=6_final`, `make flat-timing-b0` and `make
flat-timing-b1`, and utilization, SLVT share and scan shift are the
project's checks, all in the same run.

| Target | Limit | Slice A0 | Top A0 | Slice B0 | Top B0 | Slice B1 | Top B1 | Status |
|---|---|---|---|---|---|---|---|---|
| Period of `clk` | 1.30 ns A0, 1.25 ns B0 and B1 | 1.30 | 1.30 | 1.25 | 1.25 | 1.25 | 1.25 | closed |
| Setup, func | slack >= 0 | +121.3 | +113.4 | +71.3 | +63.0 | +68.5 | +63.8 | closed |
| Hold, func | slack >= 0 | +1.4 | +10.3 | +6.0 | +10.3 | +6.0 | +10.3 | closed |
| Setup, shift and capture | slack >= 0 | +8,556.2 | +5,267.3 | +8,560.3 | +5,267.3 | +8,557.5 | +5,267.3 | closed |
| Hold, shift and capture | slack >= 0 | +1.4 | +10.3 | +6.0 | +10.3 | +6.0 | +10.3 | closed |
| Flat setup, func, across levels | slack >= 0 | | +104.9 | | +55.0 | | +42.4 | closed |
| Flat hold, every mode, across levels | slack >= 0 | | +4.4 | | +6.8 | | +6.9 | closed |
| IR drop, VDD / VSS | slice 0.8%, top 2.2% | 0.69% / 0.75% | 1.51% / 1.67% | 0.72% / 0.78% | 1.55% / 1.70% | 0.72% / 0.78% | 1.55% / 1.70% | closed |
| Slice utilization, routed, spare cells included | 53% +/- 2 | 52.2% | | 52.8% | | 52.8% | | closed |
| Spare cells, share of cells and cell area | at most 2% each | | | 1.43%, 1.03% | 1.81%, 1.47% | 1.43%, 1.03% | 1.81%, 1.47% | closed |
| Instances added or changed by the ECO | B0 at most 4%; B1 0 | | | 562 (1.34%) | 672 (1.76%) | 0 | 0 | closed |
| Cells added, removed, resized, moved (frozen) | B1 goals 0 | | | 562, 0, 0, 0 | 672, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | closed |
| Spare cells used by B1, left | | | | | | 26, 534 | 58, 614 | reported |
| Nets rerouted against the start | | | | 224 | 211 | 91 | 298 | reported |
| SLVT share | at most 32% | 0.2% | 0.5% | 0.2% | 0.5% | 0.2% | 0.5% | closed |
| Cells, routed | | 38,540 | 36,378 | 39,102 | 37,050 | 39,102 | 37,050 | reported |
| Cell area | | 6,480.9 um² | 5,436.1 um² | 6,548.7 um² | 5,517.3 um² | 6,548.7 um² | 5,517.3 um² | reported |
| Die area | slice at most 17,090 um², top box at most 133,820 um² | 17,087.3 | 133,810 | 17,087.3 | 133,810 | 17,087.3 | 133,810 | closed |
| Workload power | | 85.0 mW | 359.2 mW with slices | 86.9 mW | 367.3 mW with slices | 86.9 mW | 367.4 mW with slices | reported |
| Clock power | | 2.33 mW | 2.27 mW | 2.43 mW | 2.36 mW | 2.43 mW | 2.36 mW | reported |
| DRC, LVS, routing, electrical | clean (the kit has no antenna rules) | pass | pass | pass | pass | pass | pass | closed |
| Equivalence and rtl | against the design's RTL | pass | pass | pass | pass | pass, patched RTL | pass, patched RTL | closed |
| Scan shift | every bit | 8 chains, 9,110 flops | 36 chains, 44,160 flops | 9,110 flops, 80 spares off | 44,160 flops, 416 spares off | 9,111 flops, 79 spares off | 44,164 flops, 412 spares off | closed |
| Four-state reset check, whole bench | pass | | pass | | | | pass (B1 copies) | closed |
| Coverage, lines and branches | 90% | 100%, 99.5% | 99.7%, 99.3% | 100%, 99.5% | 99.7%, 99.3% | 100%, 99.5% | 99.7%, 99.4% | closed |
| Mutants, all and control | 85%, 70% | 93.3%, 90.0% | 96.7%, 90.0% | 93.3%, 90.0% | 96.7%, 90.0% | 93.3%, 90.0% | 96.7%, 90.0% | closed |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | closed |

Every figure of the table comes from the release run of commit b3d8a03
(S26 to S28 and T25 to T27 of runs/release_1_2.rst), its project checks,
and `make eco-report` in the same checkout. Every target row is closed;
rows marked reported have no target. The open items of the release are
the rows of `signoff/pending` named under Status.

Every release, this one included, is described with its changes, notes
and rebuild commands in [doc/release_notes.rst](doc/release_notes.rst).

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
| `make signoff SIGNOFF_FLAGS=--release` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each with its spare cells, the B1 metal ECO on B0, the project's checks, flat timing and a release run of the sign-off command on each level and revision |
| `make signoff-record` | The sign-off figures of every level and revision, written to `runs/signoff.csv`, which a release run compares with |
| `make handoff` | One hand-off folder for each level and revision in `build/handoff/`, with a manifest of checksums, make targets and commit |
| `make eco-report` | The B0 ECO rounds of both levels against the 4% limit, in `build/handoff/eco_report.rst`, and the B1 metal ECO (spares used and left, instances reconnected, nets rerouted, layers changed) in `eco_report_b1.rst` |
| `make cell-kinds` | The cells of each routed level by kind, from synthesis to routing |
| `make clock-latency` | The clock arrivals at each routed level's flops, clock gates, SRAMs and slice pins, at SS and FF |
| `make hold-groups` | The hold buffers of each routed level by the cell that they feed |
| `make bench` | Every bench run in Verilator: the twelve sign-off runs and four more |
| `make bench-four-state`, `make xcheck` | The bench and the reset check in four-state simulation |
| `make model` | The message-level and pipeline protocol models |
| `make synth place` | Synthesis and placement of both levels |
| `make views-slice checks-slice` | The slice to GDS, its hand-off views and own checks |
| `make views-top checks-top` | The top to GDS, its hand-off views, scan shift and own checks |
| `make checks-slice-b0 checks-top-b0` | The A0 DEFs against the release 1.1 checksums, and scan shift, SLVT share and (slice) floorplan targets of the B0 databases |
| `make b1-sources`, `make bench-b1 bench-slice-b1 xcheck-b1` | The B1 copies of the RTL, bench and model with the patches of `eco/b1/`, and the benches and reset check on them |
| `make views-slice-b1 views-top-b1 checks-slice-b1 checks-top-b1` | The B1 patch, metal ECO, proof, views and own checks of each level |
| `make flat-timing-b0 flat-timing-b1` | Flat timing of the B0 and B1 tops with their slices |
| `make flat-timing FLAT_STAGE=6_final` | Flat timing of the routed top with its four routed slices |

`build/` holds every result and is never committed. The specification is
[doc/spec.rst](doc/spec.rst), the port and register contract
[doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst), the floorplan derivation
[doc/floorplan.rst](doc/floorplan.rst), the models
[doc/models.rst](doc/models.rst) and the datasheet for chip integration
[doc/integration.rst](doc/integration.rst). The tools, their versions
and the step that each one runs are described in
[tools/README.rst](tools/README.rst). `runs/` records the deciding runs,
with excerpts of the sign-off reports.
