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

**Release 1.3 is being judged.** C0 is built at both levels. The C0
slice's whole sign-off run passed every check but the record, which had
no C0 figures yet (S32, commit 2ca8546), and the C0 top's flat timing with
its four slices passes in every mode after one hold ECO cell (T32). The
release run of all eight configurations follows this commit, and the
Release 1.3 section gives its verdicts once it has ended.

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
