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
refill port. Revision A0 runs at 1.30 ns, and revision B0 (1.25 ns) follows
by timing ECO on the routed A0 databases, which also places spare cells.
Revision C0, the 900 MHz grade (1.111 ns), is built from its own synthesis
at both levels with A0's function and a check of the descriptors' reserved
bits.

![Routed A0 top with its four slices](doc/img/bpa_top.png)

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn by `make picture-top` from the routed A0 top built from commit 6f74591.

## Status

**A0, B0 and C0 carry the six function mends and are signed off at both
levels.** This state is not a release. The levels were built in one build
folder, empty at the start, A0 and B0 from commit 6f74591 and C0 from
commit 7e51bf9, whose design, constraint and flow files are those of this
commit, and each configuration was judged by one whole run of the sign-off
command (runs S43 to S45 and T43 to T45 of `runs/runs.rst`, recorded in
`runs/a0_mends.rst`). No release run from a fresh clone was made of this
state.

| Configuration | Run | Verdict | Still lacking |
|---|---|---|---|
| `signoff/bpa_slice.toml` (A0) | S43 | **SIGNOFF PASS** (29 passed) | |
| `signoff/bpa_top.toml` (A0) | T43 | **SIGNOFF PASS** (30 passed) | |
| `signoff/bpa_slice_b0.toml` | S44 | **SIGNOFF PASS** (30 passed) | |
| `signoff/bpa_top_b0.toml` | T44 | **SIGNOFF PASS** (31 passed) | |
| `signoff/bpa_slice_c0.toml` | S45 | **SIGNOFF PASS** (29 passed) | |
| `signoff/bpa_top_c0.toml` | T45 | **SIGNOFF PASS** (30 passed) | |

The six mends are those of the CHI link request lowered while flits are
owed, a refill row lost by a pool enabled again around its writeback read,
the refill scan that skips the pool after a raised one, a stray `rcy_last`
that doubles a waiting request, a line acquired for an operation already
answered DISABLED, and a request raised in cycle D+2 of a refill. The
specification states what the design does now (sections 3.7, 3.8, 4.6 and
5), and `make bench-mends` runs a directed test of each, which passes on
`rtl/` and fails on the RTL of commit 4ea13e7, before the mends
(`runs/a0_mends.rst`, section 3). The bench and model in `tb/` and
`model/` are locked, so those cases are patches applied to copies
(`tb/mends.patch`, `tb/mend_tests.patch`), and the A0 and B0
configurations run the copies. A0 was laid out again from synthesis; its
top has a scripted hold ECO for flat timing as its final stage, and B0 is
the timing ECO round on those databases.

C0 has A0's function with a check of the descriptors' reserved bits
(`eco/c0/`), and its bench is the same copies with that check's cases.
Its RTL copies are byte-identical to those of its layouts of commit
96f7edd, and built again from synthesis it gives the same cells and flat
timing.

Revision B1, a metal-only ECO on B0 that carried two of the mends, is no
longer delivered. Its configurations left the build, and its scripts and
patches (`eco/b1/`, `eco/b1.mk`, `flow/b1.mk`, `flow/eco/*b1*`) stay in the
tree outside the build; they run at commit 4ea13e7, whose README gives its
verdicts (runs S42 and T40). The C0 top's hold ECO (`make eco-top-c0`)
also stays outside the build, as the C0 layout does not need it, and was
part of the build at commit 9d5456a.

Open items stand in `signoff/pending` under keys of the project's own,
which the sign-off command reports and does not judge: the planned trunk
(tried for C0 and not taken, `runs/c0_build.rst`), the top's clock latency
aim, the CHI input hold gap, the supply-drop share, the typical-only SRAM
views and the pipeline model's differences.

Release 1.3 (commit 9d5456a) has slice verdicts only, and release 1.2
(commit b3d8a03) is signed off at A0, B0 and B1 of both levels; both were
timed without the SRAM check derate, and their A0 and B0 carry none of the
mends. They and the earlier releases are described, with their figures and
rebuild commands, in [doc/release_notes.rst](doc/release_notes.rst).

## Targets

The table gives the targets against the runs above for the three delivered
revisions. Slack is the worst over the slow, typical and fast corners in
ps. Flat timing is `make flat-timing FLAT_STAGE=6_final`, `make
flat-timing-b0` and `make flat-timing-c0`, and utilization, spare cells,
SLVT share, hold buffers and scan shift are the project's checks, on the
same builds.

| Target | Limit | Slice A0 | Top A0 | Slice B0 | Top B0 | Slice C0 | Top C0 | Status |
|---|---|---|---|---|---|---|---|---|
| Period of `clk` | 1.30 ns A0, 1.25 ns B0, 1.111 ns C0 | 1.30 | 1.30 | 1.25 | 1.25 | 1.111 | 1.111 | closed |
| Setup, func | slack >= 0 | +176.7 | +66.0 | +126.9 | +27.5 | +73.7 | +33.7 | closed |
| Hold, func | slack >= 0 | +3.5 | +8.8 | +4.9 | +8.8 | +5.5 | +9.2 | closed |
| Setup, shift and capture | slack >= 0 | +8,600.7 | +5,118.4 | +8,615.9 | +5,118.4 | +8,701.7 | +5,308.5 | closed |
| Hold, shift and capture | slack >= 0 | +3.5 | +8.8 | +4.9 | +8.8 | +5.5 | +9.2 | closed |
| Flat setup, func, across levels | slack >= 0 |  | +69.0 |  | +19.0 |  | +21.4 | closed |
| Flat hold, every mode, across levels | slack >= 0 |  | +2.6 |  | +2.6 |  | +5.9 | closed |
| IR drop, worst rail | slice 0.8%, top 2.2% | 0.72% | 1.67% | 0.75% | 1.71% | 0.44% | 1.82% | closed |
| Slice utilization, routed, spares included | 53% +/- 2 (at most 55%) | 52.0% |  | 52.5% |  | 53.3% |  | closed |
| Spare cells, share of cells | at most 2% | none | none | 1.42% | 1.76% | 1.84% | 1.82% | closed |
| Hold buffers | slice 2,036, top 3,200 | 1,840 | 3,191 | 1,845 | 3,191 | 1,616 | 2,863 | closed |
| SLVT share | at most 32% | 7.2% | 0.2% | 7.1% | 0.2% | 3.3% | 4.3% | closed |
| Cells, routed |  | 38,418 | 37,963 | 38,976 | 38,642 | 39,269 | 38,385 | reported |
| Cell area (um²) |  | 6,447.5 | 5,597.8 | 6,514.6 | 5,679.8 | 6,615.4 | 5,662.4 | reported |
| Workload power (mW) | reported | 85.0 | 359.5 with slices | 86.9 | 367.6 with slices | 92.9 | 393.4 with slices | reported |
| Clock power (mW) | reported | 2.32 | 2.33 | 2.41 | 2.42 | 2.58 | 2.79 | reported |
| Ops, pops, pushes a cycle a slice | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | 2.0, 1.0, 1.0 | closed |
| Pop latency (cycles) | at most 9 | 7 | 7 | 7 | 7 | 7 | 7 | closed |
| Coverage, lines and branches | 90% | 100.0%, 99.5% | 99.7%, 99.3% | 100.0%, 99.5% | 99.7%, 99.3% | 100.0%, 99.5% | 99.7%, 99.3% | closed |
| Mutants, all and control | 85%, 70% | 100.0%, 95.0% | 96.7%, 90.0% | 100.0%, 95.0% | 96.7%, 90.0% | 100.0%, 95.0% | 96.7%, 90.0% | closed |
| Scan shift | every bit | 9,111 flops | 44,356 flops | 9,111 flops, 79 spares off | 44,356 flops, 413 spares off | 9,111 flops, 95 spares off | 44,356 flops, 479 spares off | closed |
| Four-state reset check | pass |  | pass at 1.30 ns |  | pass at 1.25 ns |  | pass at 1.111 ns | closed |
| Top flop clock arrival, SS mean | aim below 400 ps |  | 589.7 ps |  | 589.7 ps, A0's tree |  | 538.8 ps | open (`top_clock_latency_aim`) |
| CI time, `make -j3 ci` | aim 20 min | 2,423 s from commit 7e51bf9, beside a sign-off run; not measured alone |  |  |  |  |  | open |
| Sign-off verdict | SIGNOFF PASS | PASS (S43) | PASS (T43) | PASS (S44) | PASS (T44) | PASS (S45) | PASS (T45) | closed |

Sources: the A0 and B0 columns are measured on the layouts built from
commit 6f74591, and the C0 columns on those built from commit 7e51bf9. The
A0 and B0 slice columns are the whole runs S43 and S44, and
the top columns' slack, power, cells and area come from each top's record
run on the same layout, with its four slices counted by their whole runs,
and IR drop, coverage and mutants from the tops' whole runs T43 and T44.
The C0 columns are those of runs S45 and T45 in the same way. Flat
timing, utilization, spare shares, hold buffers (`make
cell-kinds`, with B0's five added in the slice's ECO round), SLVT share,
scan shift, the reset check (`make xcheck`, at each revision's period)
and the top's clock arrival (`make clock-latency`) are the project's
checks on the same builds. The open rows stand in `signoff/pending` or
below, and every other row is met.

`make -j3 ci` passed from a fresh clone of commit 7e51bf9 with an empty
HOME in 2,423 s, at low priority beside the C0 top's whole run. A clone
of commit 79dff92 passed in 1,319 s beside the C0 build and a record run,
so neither figure is CI's time alone, which is likely above the 20-minute
aim since the C0 function checks joined it. The surviving mutants of the
top's draw are those that the specification's section 18 lists with what
settles each.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with Verilator, OpenROAD, KLayout and
Debian's `rumur` for the protocol models.

The test command is `make -j3 ci`, which `.ci/run` calls. It runs the lock,
design, bench, coverage and mutant checks of both levels side by side, at 10
cores each, takes the slice through placement with its checks and the
equivalence proof, holds the placed slice to the floorplan and scan
targets, and runs the early sign-off check of each level. The bench and
model in `tb/` and `model/` are locked, so `make bench-sources` copies them
to `build/bench_src` with the cases of the mended function
(`tb/mends.patch`) and one test per directed case (`tb/mend_tests.patch`),
and every bench target and A0 and B0 configuration runs those copies.
Last, the same function checks run on the C0 sources, which `make
c0-sources` patches with `eco/c0/`, the C0 slice goes through placement
with its checks, utilization and equivalence proof, and both C0 levels get
their early sign-off check. Other targets are listed below.

| Target | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each with its spare cells, C0 from its own synthesis, the project's checks, flat timing and a release run of the sign-off command on each of the six configurations |
| `make signoff-record` | The sign-off figures of every level and revision, written to `runs/signoff.csv`, which a release run compares with |
| `make handoff` | One hand-off folder for each level and revision in `build/handoff/`, with a manifest of checksums, make targets and commit |
| `make eco-report` | The B0 ECO rounds of both levels against the 4% limit, in `build/handoff/eco_report.rst` |
| `make cell-kinds` | The cells of each routed level by kind, from synthesis to routing |
| `make clock-latency` | The clock arrivals at each routed level's flops, clock gates, SRAMs and slice pins, at SS and FF |
| `make hold-groups` | The hold buffers of each routed level by the cell that they feed |
| `make bench` | Every bench run in Verilator: the twelve sign-off runs and four more |
| `make bench-mends` | The eleven directed cases of the mends, each run alone, on `rtl/` or on the RTL that `BENCH_RTL` names |
| `make bench-four-state`, `make xcheck` | The bench and the reset check in four-state simulation |
| `make model` | The message-level and pipeline protocol models |
| `make synth place` | Synthesis and placement of both levels |
| `make views-slice checks-slice` | The slice to GDS, its hand-off views and own checks |
| `make views-top checks-top` | The top to GDS, with the delay cells of its flat hold ECO, its hand-off views, scan shift and own checks |
| `make checks-slice-b0 checks-top-b0` | Scan shift, SLVT share and (slice) floorplan targets of the B0 databases |
| `make flat-timing-b0` | Flat timing of the B0 top with its slices |
| `make flat-timing FLAT_STAGE=6_final` | Flat timing of the routed top with its four routed slices |
| `make c0-sources`, `make bench-c0 bench-slice-c0 xcheck-c0` | The C0 copies of the RTL, the locked bench and `tb/mends.patch`, with the patches of `eco/c0/`, and the benches and reset check on them |
| `make views-c0 checks-slice-c0 checks-top-c0` | C0 of both levels from synthesis at 1.111 ns to GDS, with views and own checks; `make eco-top-c0` runs the top's hold ECO, which the present layout does not need and which was part of the build at commit 9d5456a (release 1.3) |
| `make flat-timing-c0 clock-pessimism-c0 xcheck-c0` | Flat timing of the C0 top with its slices, the reconvergence credit of the worst flat paths against B0, and the reset check at 1.111 ns |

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
