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

| Routed slice (`bpa_slice`) | Top with four slices (`bpa_top`) |
|---|---|
| ![slice](doc/img/bpa_slice.png) | ![top](doc/img/bpa_top.png) |

The slice picture is its routed, filled layout (flow of commit 70e5365). The
top picture is its latest routed database (commit efd11ce), which still has
router violations.

## Status

The design is **not signed off**. The slice is routed to GDS and its whole
sign-off run ends SIGNOFF FAIL on IR drop, mutants and the run record; the
bench has since been sharpened past the mutant bars, and the rest are listed
in `signoff/pending`. The top is routed with 113 router violations,
so it has no extraction, GDS or sign-off run yet. Revision B0 has not been
started. The RTL is not frozen.

Targets against measured results are given below. "Sign-off S2" is the second
whole `signoff run signoff/bpa_slice.toml` (RTL 7a34a03, flow 70e5365); bench
figures are from the CI run of commit 121b912.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice cells, synthesis | about 26,000 planned; at most 78,000 | 31,995 at 48 pools (36,838 at 64) | Sign-off S2; runs/slice_place_first.rst |
| Top's own cells, synthesis | about 16,000 planned; at most 48,000 | 25,659 | runs/top_place_first.rst (7d0db7f) |
| Slice setup, 1.30 ns, SS, extracted | slack >= 0 | +106.9 ps | Sign-off S2 |
| Slice hold, FF, extracted | slack >= 0 | +9.6 ps | Sign-off S2 |
| Top setup, 1.30 ns | slack >= 0 | -40.1 ps after clock tree, placement parasitics | top run 15, efd11ce |
| Flat setup across levels | slack >= 0 | -38.5 ps after clock tree | top run 15, efd11ce |
| Top test-mode hold | slack >= 0 | -93 ps (-77 ps flat), open | top run 15, efd11ce |
| Slice utilization | 53% | 54.4% placed, 58.8% routed (open) | Sign-off S2 flow |
| Channels between slices | at most 12 um | 11.016 um | doc/floorplan.rst |
| SLVT share | at most 32% | slice 2.2%, top 1.0% | Sign-off S2 flow; run T2 |
| Slice IR drop | at most 0.8% | VDD 0.86%, VSS 0.92% (open) | Sign-off S2 |
| Top IR drop | at most 2.2% | not run | |
| Slice DRC, LVS, routing | clean | pass | Sign-off S2 |
| Pops and pushes per slice per cycle | at least 2.0 | 2.000 | bench, test=workload |
| Pop stream with refills | at least 1.0 | 1.000 | bench, test=workload |
| Push stream with spills | at least 1.0 | 1.000 | bench, test=workload |
| Uncontended pop latency | at most 9 cycles | 8 | bench, test=latency |
| Coverage, lines and branches | 90% | pass at both levels | CI, 121b912 |
| Mutants, slice | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | mutant runs on a4595fe's bench |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | mutant runs on a4595fe's bench |
| Revision B0, 1.25 ns | sign-off after ECO | not started | |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with Verilator, OpenROAD, KLayout and
Debian's `rumur` for the protocol models.

The test command is `make ci`, which `.ci/run` calls. It runs the lock, design,
bench, coverage and mutant checks of both levels, takes the slice through
placement with its checks and the equivalence proof, holds the placed slice
to the floorplan and scan targets, and runs the early sign-off check of each
level. Other targets are listed below.

| Target | What it does |
|---|---|
| `make bench` | All twelve bench runs in Verilator |
| `make bench-four-state`, `make xcheck` | The bench and the reset check in four-state simulation |
| `make model` | The message-level and pipeline protocol models |
| `make synth place` | Synthesis and placement of both levels |
| `make final-slice views-slice checks-slice` | The slice to GDS, its hand-off views and own checks |
| `make route-top final-top flat-timing` | The top's back end and flat timing across the levels |

`build/` holds every result and is never committed. The specification is
`doc/spec.rst`, the port and register contract `doc/interface.rst`, the plan
review `doc/design_review.rst`, the floorplan derivation `doc/floorplan.rst` and
the models `doc/models.rst`. `runs/` records the deciding runs.
