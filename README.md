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

Slices in cyan, SRAMs in yellow and top logic cells in green, drawn from the routed top layout of commit 0101dc7.

## Status

**The slice is signed off at A0 and B0. The top's whole A0 sign-off run ends
SIGNOFF OPEN on one item that is a fault of the sign-off command, and the top
has no whole B0 run yet, so the design is not signed off.**

- `bpa_slice`: the whole `signoff run signoff/bpa_slice.toml` of run S9 ends
  **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable), on the layout of flow commit 7d0ec91 and RTL
  b44e211. Its figures are in `runs/signoff.csv`.
- `bpa_top`: the whole `signoff run signoff/bpa_top.toml` of run T7 (flow
  commit c38cb03) ends **SIGNOFF OPEN**: 28 checks pass, DRC and every slack
  item among them, and the LVS well check stays open. That check reports
  1,940 n-wells inside the slices without a tap, although it says it does not
  check inside the slice, and the slice's own run passes the same check on the
  same cell. The row in `signoff/pending` gives the reason as a fault of the
  command. `scripts/well_taps.py`, run by `make checks-top`, stands in for it:
  it merges the n-wells of the flattened top GDS and finds none of 3,102
  without a tap cell.
- RTL and outline are frozen at RTL commit b44e211 (doc/spec.rst, sections
  11.2 and 16). Four findings stand open for a post-freeze decision: the
  dirty state of a line repacked by its fill (the message model's M5 rule
  differs from the RTL), the row moved out and back every five cycles by a
  pool resting at a count of 4 or 12 (doc/spec.rst, section 4.4), a snoop
  during a fill answered before the pops parked for it, which only the slice
  bench can provoke, and a push answered one cycle sooner than a pop. Five
  mutants survive the bench, each listed with its cause in doc/spec.rst,
  section 16.
- Revision B0 (1.25 ns): the timing ECO of each level runs by make on the
  routed A0 database. On the slice it needed no change, and the whole
  `signoff run signoff/bpa_slice_b0.toml` of run S10 ends **SIGNOFF PASS**
  (setup +77.4 ps, hold +9.9 ps). The top's B0 configuration and ECO are in
  place; the ECO changed no cell and eight check groups pass (run T8,
  setup +59.3 ps, hold +16.7 ps), but no whole
  run of `signoff/bpa_top_b0.toml` has been made.
- `make signoff` has not been run end to end as one command. Its build and
  project-check steps, run from a clean checkout of commit 7f48184, rebuilt
  the S9 and T7 layouts byte for byte in 17 minutes, and its sign-off runs
  were made on those layouts as S9 and T7.

Targets against measured results are given below, all on RTL b44e211, at A0
unless the row says B0. S9 is the slice's layout and whole sign-off run at
commit 7d0ec91, and T7 the top's at commit c38cb03. S10 is the whole sign-off
run of the B0 slice at commit 7f48184, and T8 the B0 top's ECO (flow 059e44b)
judged one check group at a time. Flat timing is `make flat-timing
FLAT_STAGE=6_final` on the T7 top and the S9 slice. Bench figures are from
the S9 run's bench check. Closed items read "pass" or a figure within its
limit; the rows that say "open" or "not" are open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice cells, synthesis | about 26,000 planned; at most 78,000 | 31,995 at 48 pools (36,838 at 64) | S9; runs/slice_place_first.rst |
| Top's own cells, routed | about 16,000 planned at synthesis | 25,585 at synthesis, 40,428 routed | T7 |
| Placed cells, all levels (sign-off figure all_levels_cells) | about 120,000 | 153,471 | T7 |
| Slice setup, 1.30 ns, SS, extracted | slack >= 0 | +127.4 ps | S9 |
| Slice hold, FF, extracted | slack >= 0 | +9.9 ps | S9 |
| Top setup, every mode, SS | slack >= 0 | +109.3 ps (func) | T7 |
| Top hold, every mode, FF | slack >= 0 | +16.7 ps | T7 |
| Flat setup across levels, SS | slack >= 0 | +109.7 ps (func) | flat timing, T7 |
| Flat hold across levels, FF | slack >= 0 | +9.6 ps in every mode | flat timing, T7 |
| Slice utilization (routed) | 53% | 53.1% (49.2% placed) | S9, floorplan check |
| Channels between slices | at most 12 um | 11.448 um (11.424 under `u_slice3`) | doc/floorplan.rst |
| SLVT share | at most 32% | slice 1.1%, top 0.6% | S9 flow; slvt_share on T7 |
| Slice IR drop | at most 0.8% | VDD 0.67%, VSS 0.72% | S9 |
| Top IR drop, bumps to slice pins | at most 2.2% | VDD 1.51%, VSS 1.66% | T7 |
| Clock-pin slew, TT | at most 60 ps | slice 33.2 ps, top 33.4 ps | S9, T7 |
| Port register skew | at most 65 ps | slice 19.4 ps, top 7.1 ps | S9, T7 |
| DRC, routing, electrical | clean | pass at both levels (antenna: no rules in the kit) | S9, T7 |
| LVS | clean | slice pass; top open on the well check (fault of the command), own well check pass | S9, T7 |
| Scan shift, 36 chains | every bit | pass, 44,156 flops | `make checks-top` on T7 |
| Pops and pushes per slice per cycle | at least 2.0 | 2.000 | S9 bench |
| Pop stream with refills | at least 1.0 | 1.000 | S9 bench |
| Push stream with spills | at least 1.0 | 1.000 | S9 bench |
| Uncontended pop latency | at most 9 cycles | 8 | S9 bench |
| Coverage, lines and branches | 90% | slice 100% and 99.5%, top 99.8% and 99.4% | S9, T7 |
| Mutants | the locked bars | 93.3% and 85.0% at both levels | S9, T7 |
| Revision B0, 1.25 ns | sign-off after ECO | slice signed off with no cell changed (+77.4 ps, +9.9 ps); top: no cell changed, +59.3 ps and +16.7 ps in its check groups, not yet run whole (open) | S10, T8 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, together with Verilator, OpenROAD, KLayout and
Debian's `rumur` for the protocol models.

The test command is `make -j3 ci`, which `.ci/run` calls. It runs the lock,
design, bench, coverage and mutant checks of both levels side by side, each
on half the machine's cores, takes the slice through placement with its
checks and the equivalence proof, holds the placed slice to the floorplan and
scan targets, and runs the early sign-off check of each level. Other targets
are listed below.

| Target | What it does |
|---|---|
| `make signoff` | Both levels from synthesis to GDS with their hand-off views, the B0 ECO of each, the project's checks, flat timing and the sign-off command on each level and revision |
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
