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

| Routed slice (`bpa_slice`) | Routed top with four slices (`bpa_top`) |
|---|---|
| ![slice](doc/img/bpa_slice.png) | ![top](doc/img/bpa_top.png) |

Both pictures are drawn from the final layouts of runs S6 (slice) and T5 (top),
built from commit d5b5fa6's flow; the top picture leaves out the M8/M9 mesh.

## Status

**The slice is signed off at A0; the top is not, and the design as a whole is
not signed off.**

- `bpa_slice`: the whole `signoff run signoff/bpa_slice.toml` of run S7 ends
  **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable), on the flow of commit 8a187b1 and RTL b44e211. Its
  figures are in `runs/signoff.csv`.
- `bpa_top`: routed to GDS with no router violation (run T5). A sign-off run
  of every check except DRC (`--only`, so no verdict) fails clock slew at the
  typical corner on one group of leaf pins and the LVS well check; both are in
  `signoff/pending` with their figures. DRC has not been run on this layout.
  The first whole run of the top (T4) was stopped in DRC after two hours.
- RTL and outline are frozen at RTL commit b44e211 (doc/spec.rst, sections
  11.2 and 16). Two findings stand open for a post-freeze decision: the dirty
  state of a line repacked by its fill (the message model's M5 rule differs
  from the RTL) and the row moved out and back every five cycles by a pool
  resting at a count of 4 or 12 (doc/spec.rst, section 4.4).
- Revision B0 has not been started.

Targets against measured results are given below, all on RTL b44e211. S6 is
the slice layout of flow commit 49a117b and S7 its whole sign-off run at
commit 8a187b1; T5 is the top layout of flow commit d5b5fa6, and "T5
sign-off" its sign-off run without DRC at that commit; flat timing is
`make flat-timing FLAT_STAGE=6_final` on the T5 top and the S6 slice. Bench
figures are from the S7 run's bench check. Closed items read "pass" or a
figure within its limit; the rows marked open stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice cells, synthesis | about 26,000 planned; at most 78,000 | 31,995 at 48 pools (36,838 at 64) | S7; runs/slice_place_first.rst |
| Top's own cells, routed | about 16,000 planned at synthesis | 25,591 at synthesis, 42,639 routed | T5 |
| Slice setup, 1.30 ns, SS, extracted | slack >= 0 | +127.4 ps | S7 |
| Slice hold, FF, extracted | slack >= 0 | +9.9 ps | S7 |
| Top setup and hold, every mode and corner | slack >= 0 | pass (69 of 69 items) | T5 sign-off |
| Flat setup across levels, SS | slack >= 0 | +74.2 ps (func) | flat timing, T5 |
| Flat hold across levels, FF | slack >= 0 | +9.6 ps func, +8.6 ps shift and capture | flat timing, T5 |
| Slice utilization (routed) | 53% | 53.1% (49.2% placed) | S6, floorplan check |
| Channels between slices | at most 12 um | 11.448 um (11.424 under `u_slice3`) | doc/floorplan.rst |
| SLVT share | at most 32% | slice 1.1%, top 0.4% | S6 flow; slvt_share on T5 |
| Slice IR drop | at most 0.8% | VDD 0.67%, VSS 0.72% | S7 |
| Top IR drop, bumps to slice pins | at most 2.2% | pass | T5 sign-off |
| Slice DRC, LVS, routing, antenna | clean | pass (antenna: no rules in the kit) | S7 |
| Top DRC | clean | not run on T5 | |
| Top LVS | clean | fails the well check (open) | T5 sign-off |
| Top clock slew, TT | at most 60 ps | 94.5 ps on 35 of 7,722 pins (open) | T5 sign-off |
| Scan shift, 36 chains | every bit | pass, 44,156 flops | `make checks-top` on T5 |
| Pops and pushes per slice per cycle | at least 2.0 | 2.000 | S7 bench |
| Pop stream with refills | at least 1.0 | 1.000 | S7 bench |
| Push stream with spills | at least 1.0 | 1.000 | S7 bench |
| Uncontended pop latency | at most 9 cycles | 8 | S7 bench |
| Coverage, lines and branches | 90% | pass at both levels | S7; T5 sign-off |
| Mutants | the locked bars | pass at both levels | S7; T5 sign-off |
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
| `make signoff` | Both levels from synthesis to GDS with their hand-off views, the project's checks, flat timing and the sign-off command on each level |
| `make bench` | All twelve bench runs in Verilator |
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
