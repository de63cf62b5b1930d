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
revision B1 (1.25 ns) makes three functional fixes in metal alone on the B0
databases. Revision C0, the 900 MHz grade (1.111 ns), is built again from
synthesis at both levels with B1's function and four further mends.

![Routed C0 top with its four slices](doc/img/bpa_top_c0.png)

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn by `make picture-top-c0` from the routed C0 top built from commit 96f7edd.

## Status

**C0 carries the five function mends and is signed off at both levels; A0 misses
hold once the SRAMs' timing checks are derated, and its database is
frozen.** This state is not a release. Every level and revision was built
again in one build folder, empty at the start, from the commits named
below, and each configuration was judged by one whole run of the sign-off
command (runs S37 to S42 and T37 to T42 of `runs/runs.rst`, recorded in
`runs/sram_check_derate.rst` and `runs/c0_mends.rst`). No release run from
a fresh clone was made of this state.

| Configuration | Run | Verdict | Still lacking |
|---|---|---|---|
| `signoff/bpa_slice.toml` (A0) | S37 | **SIGNOFF FAIL**, slack only (28 passed): hold -3.6 ps at FF at two write-data pins of a backing SRAM | Frozen database, so the miss stands (`a0_sram_check_hold`); the five function defects |
| `signoff/bpa_top.toml` (A0) | T42 | **SIGNOFF FAIL**, levels only (29 passed): its slice has not passed | The A0 slice's sign-off; the five function defects |
| `signoff/bpa_slice_b0.toml` | S38 | **SIGNOFF PASS** (30 passed) | The five function defects (function frozen) |
| `signoff/bpa_top_b0.toml` | T41 | **SIGNOFF PASS** (31 passed) | The five function defects (function frozen) |
| `signoff/bpa_slice_b1.toml` | S42 | **SIGNOFF PASS** (30 passed) | Function defects 2 to 5 |
| `signoff/bpa_top_b1.toml` | T40 | **SIGNOFF PASS** (31 passed) | Function defects 2 to 5 |
| `signoff/bpa_slice_c0.toml` | S41 | **SIGNOFF PASS** (29 passed) | |
| `signoff/bpa_top_c0.toml` | T39 | **SIGNOFF PASS** (30 passed) | |

The five function defects are stated at the ports in the interface
(sections 5, 6.2 and 7.2) and in the specification, section 16.9: the CHI
link request lowered while flits are owed, a refill row lost by a pool
enabled just before its writeback read, the refill scan that skips the pool
after a raised one, a stray `rcy_last` that doubles a waiting request, and a
line acquired for an operation already answered DISABLED. A0 and B0 keep
all five, since their function is frozen. B1 takes the first in metal
alone; the slice's three mends missed 1.25 ns on B0's spare cells and the
fourth needs 192 registers against the top's 96 spare flops
(`runs/b1_metal.rst`, sections 5 and 6). C0 has all five (`eco/c0/`), and
each has a directed case that fails on the revision before.

The SRAMs' setup and hold checks now take the 10% derate of their
typical-only views (`constraints/sram`). B0, B1 and C0 read it in their
flows and meet it; A0's constraints stay as frozen and its sign-off reads
the derate beside them.

Open items stand in `signoff/pending` under keys of the project's own,
which the sign-off command reports and does not judge: A0's hold at the
SRAMs, the planned trunk (tried for C0 and not taken, `runs/c0_build.rst`),
the B1 patch's gates from a description of each RTL change, the B1
router's rerouted neighbours, the top's clock latency aim, the CHI input
hold gap, the supply-drop share, the typical-only SRAM views and the
pipeline model's differences.

Release 1.3 (commit 9d5456a) has slice verdicts only, and release 1.2
(commit b3d8a03) is signed off at A0, B0 and B1 of both levels; both were
timed without the SRAM check derate. They and the earlier releases are
described, with their figures and rebuild commands, in
[doc/release_notes.rst](doc/release_notes.rst).

## Targets

The table gives C0's targets against the runs above, with B1's beside
them. Slack is the worst over the slow, typical and fast corners in ps.
Flat timing is `make flat-timing-c0` and `make flat-timing-b1`, and
utilization, spare cells, SLVT share, hold buffers and scan shift are the
project's checks, on the same builds.

| Target | Limit | Slice C0 | Top C0 | Slice B1 | Top B1 | Status |
|---|---|---|---|---|---|---|
| Period of `clk` | 1.111 ns C0, 1.25 ns B1 | 1.111 | 1.111 | 1.25 | 1.25 | closed |
| Setup, func | slack >= 0 | +73.7 | +33.7 | +69.3 | +62.5 | closed |
| Hold, func | slack >= 0 | +5.5 | +9.2 | +4.9 | +10.3 | closed |
| Setup, shift and capture | slack >= 0 | +8,701.7 | +5,308.5 | +8,558.3 | +5,267.3 | closed |
| Hold, shift and capture | slack >= 0 | +5.5 | +9.2 | +4.9 | +10.3 | closed |
| Flat setup, func, across levels | slack >= 0 |  | +21.4 |  | +42.9 | closed |
| Flat hold, every mode, across levels | slack >= 0 |  | +5.9 |  | +6.2 | closed |
| IR drop, worst rail | slice 0.8%, top 2.2% | 0.44% | 1.82% | 0.78% | 1.70% | closed |
| Slice utilization, routed, spares included | 53% +/- 2 (at most 55%) | 53.3% |  | 52.8% |  | closed |
| Spare cells, share of cells | at most 2% | 1.84% | 1.82% | 1.43% | 1.81% | closed |
| Hold buffers | slice 2,036, top 3,200 | 1,616 | 2,863 |  |  | closed |
| SLVT share | at most 32% | 3.3% | 4.3% | 0.2% | 0.5% | closed |
| Cells, routed |  | 39,269 | 38,385 | 39,114 | 37,050 | reported |
| Cell area (um²) |  | 6,615.4 | 5,662.4 | 6,549.4 | 5,517.3 | reported |
| Workload power (mW) | reported | 92.9 | 393.4 with slices | 86.9 | 367.4 with slices | reported |
| Clock power (mW) | reported | 2.58 | 2.79 | 2.43 | 2.36 | reported |
| Ops, pops, pushes a cycle a slice | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | closed |
| Pop latency (cycles) | at most 9 | 7 | 7 | 7 | 7 | closed |
| Coverage, lines and branches | 90% | 100.0%, 99.5% | 99.7%, 99.4% | 100.0%, 99.5% | 99.7%, 99.4% | closed |
| Mutants, all and control | 85%, 70% | 96.7%, 95.0% | 93.3%, 90.0% | 100.0%, 95.0% | 96.7%, 90.0% | closed |
| Scan shift | every bit | 9,111 flops, 95 spares off | 44,356 flops, 479 spares off | 9,111 flops, 79 spares off | 44,164 flops, 412 spares off | closed |
| Four-state reset check | pass |  | pass at 1.111 ns |  | pass | closed |
| Sign-off verdict | SIGNOFF PASS | PASS (S41) | PASS (T39) | PASS (S42) | PASS (T40) | closed |

Sources: the slice columns are the whole sign-off runs S41 (C0) and S42
(B1). The top columns' slack, power, cells and area come from each top's
record run on the same layout, with its four slices counted by their whole
runs, and IR drop, coverage and mutants from the tops' whole runs T39 (C0)
and T40 (B1). Flat timing, utilization, spare shares, hold buffers (`make
cell-kinds`), SLVT share, scan shift and the reset check are the
project's checks on the same builds; B1's spare shares are B0's spare
cells (560 and 672) over the routed cells. The C0 layouts are built from
commit 96f7edd, the B1 layouts from commit 5a8c04b.

`make -j3 ci` passed from a fresh clone of commit ed9de78 with an empty
HOME in 5,982 s, at low priority beside three sign-off runs of the tops,
so that figure does not show its time alone; the last CI time measured
alone was 1,337 s. The C0 function checks in it ran the bench with the case
that the C0 sign-off runs S41 and T39 did not yet have (a DESC write that
keeps a pool enabled), and passed with 96.7% of the top's mutants caught
against 93.3% in T39.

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
`eco/b1/`. Last, the same function checks run on the C0 sources, which
`make c0-sources` patches from the B1 copies with `eco/c0/`, the C0 slice
goes through placement with its checks, utilization and equivalence proof,
and both C0 levels get their early sign-off check. Other targets are
listed below.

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
| `make c0-sources`, `make bench-c0 bench-slice-c0 xcheck-c0` | The C0 copies, B1's with the patches of `eco/c0/`, and the benches and reset check on them |
| `make views-c0 checks-slice-c0 checks-top-c0` | C0 of both levels from synthesis at 1.111 ns to GDS, with views and own checks; `make eco-top-c0` runs the top's hold ECO, which the present layout does not need and which was part of the build at commit 9d5456a (release 1.3) |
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
