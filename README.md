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
databases. Revision C0, the 900 MHz grade (1.111 ns), is built again from
synthesis at both levels with B1's function.

![Routed C0 top with its four slices](doc/img/bpa_top_c0.png)

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn by `make picture-top-c0` from the routed C0 top after its hold ECO (commit 457104f).

## Status

**Release 1.3 is commit 9d5456a, and C0 is not yet signed off at the
top.** Its release run from a fresh clone gave SIGNOFF PASS for the four
slices, A0 to C0, and the project's checks passed at every level and
revision, C0's flat timing among them. The four top runs were stopped in
their DRC check, some 80 to 90 windows into it, when the session closed,
so no top verdict of the release is known. Before the release, the
C0 top's record run on the same layout passed its bench, size,
placement, routing, slack, power, constrained and exceptions checks
(runs/release_1_3.rst). A0 is release 1.1's layout,
unchanged: its routed DEFs carry the release 1.1 checksums in the same
run.

Open items stand in `signoff/pending` under keys of the project's own,
which the sign-off command reports and does not judge: the planned trunk
(tried for C0 and not taken, `runs/c0_build.rst`), the B1 patch's gates
from a description of each RTL change, the B1 router's rerouted
neighbours, the top's clock latency aim, the CHI input hold gap, the
supply-drop share, the typical-only SRAM views and the pipeline model's
differences.

Release 1.2, commit b3d8a03, is signed off at A0, B0 and B1 of both levels.
It and the earlier releases are described, with their figures and rebuild
commands, in [doc/release_notes.rst](doc/release_notes.rst).

## Release 1.3

Release 1.3 is commit 9d5456a. It adds revision C0, the 900 MHz grade
(`clk` at 1.111 ns), at both levels, built again from synthesis with B1's
function, and keeps A0, B0 and B1 as released. One `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of that commit, with an empty
build folder, built the eight configurations and judged them
(runs/release_1_3.rst). The table gives the verdict of each release run.

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/bpa_slice.toml` | S33 | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b0.toml` | S34 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_b1.toml` | S35 | **SIGNOFF PASS** (30 passed; antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_slice_c0.toml` | S36 | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) |
| `signoff/bpa_top.toml` | T33 | stopped in DRC, no verdict |
| `signoff/bpa_top_b0.toml` | T34 | stopped in DRC, no verdict |
| `signoff/bpa_top_b1.toml` | T35 | stopped in DRC, no verdict |
| `signoff/bpa_top_c0.toml` | T36 | stopped in DRC, no verdict |

The table gives C0's targets against that run, with B1's figures of the
same run beside them. Where the top runs gave no verdict, the C0 top's
figures come from its record run before the release on the same layout
(marked), and B1's top figures from release 1.2's run T27, whose layout
this run rebuilt. Slack is the worst over the slow, typical and fast
corners in ps. Flat timing is `make flat-timing-c0` and `make
flat-timing-b1`, and utilization, SLVT share, spare cells and scan shift are
the project's checks, all in the same run.

| Target | Limit | Slice C0 | Top C0 | Slice B1 | Top B1 | Status |
|---|---|---|---|---|---|---|
| Period of `clk` | 1.111 ns C0, 1.25 ns B1 | 1.111 | 1.111 | 1.25 | 1.25 | closed |
| Setup, func | slack >= 0 | +96.2 | +30.9 (record run) | +68.5 | +63.8 | open: top C0 release run stopped |
| Hold, func | slack >= 0 | +5.6 | +9.0 (record run) | +6.0 | +10.3 | open: top C0 release run stopped |
| Setup, shift and capture | slack >= 0 | +8717.1 | +5,281.3 (record run) | +8557.5 | +5,267.3 | open: top C0 release run stopped |
| Hold, shift and capture | slack >= 0 | +5.6 | +9.0 (record run) | +6.0 | +10.3 | open: top C0 release run stopped |
| Flat setup, func, across levels | slack >= 0 |  | +20.0 |  | +42.4 | closed |
| Flat hold, every mode, across levels | slack >= 0 |  | +3.7 |  | +6.9 | closed |
| IR drop, VDD / VSS | slice 0.8%, top 2.2% | 0.39% / 0.44% | no verdict, run stopped | 0.72% / 0.78% | 1.55% / 1.70% | open: top C0 release run stopped |
| Slice utilization, routed, spares included | 53% +/- 2 (at most 55%) | 52.9% |  | 52.8% |  | closed |
| Spare cells, share of cells and cell area | at most 2% each | 1.84%, 1.30% | 1.87%, 1.51% | 1.43%, 1.03% | 1.81%, 1.47% | closed |
| Hold buffers | slice 2,036, top 3,200 | 1,593 | 2,953 |  |  | closed |
| SLVT share | at most 32% | 8.1% | 3.7% | 0.2% | 0.5% | closed |
| Cells, routed |  | 39,264 | 37,429 | 39,102 | 37,050 | reported |
| Cell area | | 6559.6 um² | 5,499.3 um² | 6548.7 um² | 5,517.3 um² | reported |
| Workload power | reported | 92.9 mW | 393.0 mW with slices (record run) | 86.9 mW | 367.4 mW with slices | open: top C0 release run stopped |
| Clock power | reported | 2.56 mW | 2.50 mW (record run) | 2.43 mW | 2.36 mW | open: top C0 release run stopped |
| Ops, pops, pushes a cycle a slice | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 (record run) | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | open: top C0 release run stopped |
| Pop latency | at most 9 cycles | 7.0 | 7 (record run) | 7.0 | 7 | open: top C0 release run stopped |
| Coverage, lines and branches | 90% | 100.0%, 99.5% | no verdict, run stopped | 100.0%, 99.5% | 99.7%, 99.4% | open: top C0 release run stopped |
| Mutants, all and control | 85%, 70% | 93.3%, 90.0% | no verdict, run stopped | 93.3%, 90.0% | 96.7%, 90.0% | open: top C0 release run stopped |
| Scan shift | every bit | 9,111 flops, 95 spares off | 44,164 flops, 480 spares off | 9,111 flops, 79 spares off | 44,164 flops, 412 spares off | closed |
| Four-state reset check | pass |  | pass at 1.111 ns |  | pass | closed |
| Sign-off verdict | SIGNOFF PASS | PASS | no verdict, run stopped | PASS | PASS (release 1.2) | open: top C0 release run stopped |

Sources: the slice columns are the release runs S36 (C0) and S35 (B1)
of commit 9d5456a. Flat timing, utilization, spare shares, SLVT share,
scan shift and the reset check are the project's checks in the same
release run. The C0 top's figures marked "record run" come from its
record run before the release, on the same layout (identical DEF), built
from commit 5711acc. The hold buffer counts come from `make cell-kinds`
on that build. B1's top column is release 1.2's run T27 (commit b3d8a03),
whose layout this run rebuilt. Rows marked open wait for the C0 top's
release verdict.

What changed from release 1.2:

- Revision C0 at both levels: constraints at 1.111 ns with the slice's
  ports split in half, flow settings of its own over A0's scripts, sign-off
  configurations without a frozen table, the project's checks, flat timing
  and hand-off folders (specification, section 16).
- The C0 slice's M5 straps stand at 2.7 um, which took its VSS drop from
  0.85% to 0.44% (floorplan, section 9.4).
- C0 places its spare groups during placement, at the finest pitch within
  2% at each level, and the reach at 1.111 ns is derived (floorplan,
  section 9.2).
- A scripted ECO stage on the routed C0 top lifts the one flat hold miss
  with a delay cell.
- A planned clock trunk for the C0 top was built and timed, and is not
  taken (floorplan, section 9.3); `top_planned_trunk` stays open.
- The LR-4 case is a directed check of the B1 bench, which fails on A0 and
  passes on B1.
- `make signoff` judges all eight configurations, four of a level side by
  side; CI adds the C0 slice's placement and proof and both C0 levels'
  early checks; the README is short and the earlier releases stand in
  doc/release_notes.rst.

`make -j3 ci` passed in 1,580 s from a fresh clone of commit 9d5456a with
an empty HOME, at the lowest priority beside the release build. That is
above the 20-minute aim; C0's whole checks (IR, DRC, LVS, sign-off timing)
run only in `make signoff`.

Release 1.2 is rebuilt from its own commit, as a fresh clone with an empty
build folder: `git checkout b3d8a03`, then `make signoff
SIGNOFF_FLAGS=--release`.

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
`eco/b1/`. Last, the C0 slice goes through placement with its checks,
utilization and equivalence proof, and both C0 levels get their early
sign-off check; C0's function is B1's, which the B1 runs check. Other targets are listed below.

| Target | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each with its spare cells, the B1 metal ECO on B0, C0 from its own synthesis, the project's checks, flat timing and a release run of the sign-off command on each of the eight configurations |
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
| `make views-c0 checks-slice-c0 checks-top-c0` | C0 of both levels from synthesis at 1.111 ns to GDS, with the top's hold ECO (`make eco-top-c0`), views and own checks |
| `make flat-timing-c0 clock-pessimism-c0 xcheck-c0` | Flat timing of the C0 top with its slices, the reconvergence credit of the worst flat paths against B1, and the reset check at 1.111 ns |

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
