.. ======================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ======================================================================

============================
Paulownia-BPA design review
============================

Two reviews of the plan before design work found the failing cases below,
DR-1 to DR-14 in the first and SR-1 to SR-5 in the second. RF-1 to RF-4 were
found after RTL freeze, by the models and by the slice's own testbench, and
each is settled by the directed test named with it. LR-1 to LR-5 were found
in the review of the plan of revision B1, and CR-1 to CR-4 in the review of
the plan of revision C0. Each fix names its section of
"Paulownia-BPA specification", or of "Paulownia-BPA floorplan" where the
floorplan is named. The runs named in the last column are recorded in
runs/. The refill evaluation cases of test=dma_refill are those of
"Revision B1 function on the bench", section 2, and its section 5 lists what
they leave unchecked. Those cases now run on the A0, B0 and C0 function.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A pop at count 0 started a two-cycle refill while pushes to the same
       pool went on, so refilled and pushed handles overwrote each other, and a
       snoop in that window read a half-written line.
     - serious
     - Refills and spills move eight handles, a refill write is joined with
       the pop or push of its cycle on the pool, a spill lowers the count in its
       deciding cycle, and a snoop waits for a refill or spill in flight (4.4,
       4.6).
     - test=refill_spill, test=random, pipeline model (make model)
   * - DR-2
     - A pop that waited for its refill took 10 to 11 cycles, and a pop-only
       stream ran at 0.79 per cycle, which the joined pop and push figure could
       not show.
     - serious
     - Refills start at the low mark while the line still holds handles, and
       the workload measures pop-only and push-only streams as well (4.4,
       4.8).
     - test=workload (slice_pops_per_cycle, slice_pushes_per_cycle),
       test=latency (pop_latency_cycles)
   * - DR-3
     - A host freeing into a line at count 15 wrote its handle into word 15,
       so the next fill read a handle as count and generation. A refill to 15
       also left hosts no free word.
     - serious
     - Hosts never write word 15 and free by compare-and-swap of an empty word
       (SR-1), a host that finds no empty word uses the recycle port, and a
       refill always fits in words 0 to 14 (3.2, 4.4).
     - test=host_free, message-level model (make model)
   * - DR-4
     - After a snoop delayed one pop, two slices answered one client in the
       same cycle. The slice that lost could not hold its response, and the
       client could not tell the responses apart.
     - serious
     - Each slice lane has a response queue with credits from the top, its
       ingress ready falls before an operation past ingress could lack a slot,
       and every response carries its tag (4.7).
     - test=fanin
   * - DR-5
     - A raw reset dropped a snoop that had arrived on a credit granted before
       it, so the home node waited forever, and fresh credits after the reset
       overran its count. Readies from synchronously reset flops stayed high
       through the first edge of reset.
     - serious
     - A normal reset follows a quiesce, a raw reset drops the link and needs
       the home node reset with the block, and all readies, valid outputs and
       credit returns are gated by the asserted reset (9).
     - test=reset_quiesced, test=reset_raw, each with an access in the first
       cycle after reset
   * - DR-6
     - Four line SRAMs of 28.0 um in one column needed 112 um in a slice
       107 um high.
     - serious
     - Each group of four is two facing pairs stacked two high (56 um), and
       the backing SRAMs stand two high (84 um) (11.3).
     - Floorplan check script on the placed slice in CI and on the routed
       slice (runs S5, S6)
   * - DR-7
     - About 820 wires of ``u_slice2`` and of the recycle and DMA ports had to
       run 87 um west through a 12 um channel with 770 horizontal tracks.
     - serious
     - Fill and snoop data move 128 bits a beat, the area under the notch is a
       band of the top of height b (from 24 um), the recycle port moves to the
       notch's west edge and the DMA port next to the inner corner (11).
     - Track count held to 70% (floorplan check script), global routing with
       no overflow and detailed routing with no violation (runs T4, T5)
   * - DR-8
     - Three slice pin corners and the CHI port met at one crossing below the
       top region, about 2,000 wires against 1,540 tracks.
     - serious
     - Slice pins are split about 70% north and 30% east, ``u_slice3`` reaches
       the top through the north strip, the CHI pins lie below ``u_slice1``
       over at least 150 um with their registers in the band, and slice data
       beats are 128 bits (11.4).
     - Track count (floorplan check script), global-route congestion at the
       band and the inner corner (runs T4, T5)
   * - DR-9
     - Scaling a top-grid drop of 2.7% at 1.6 W/mm² to the 2.23 W/mm² that
       the slice SRAMs alone draw gave 3.8% from the bumps to the slice pins,
       more than the whole budget.
     - serious
     - Each bump feeds M9 over its pad footprint, M8 and M9 are sized for
       2.5 W/mm² over the slices, a slice is fed only where the top's M7
       straps land, and the budget is split 0.8% in the slice and 2.2% at the
       top (12).
     - Sign-off's ir check at both levels: slice 0.83% fed every 10.8 um
       (run S6) and 0.67% fed every 5.4 um (run S7), top 5.05% on the first
       grid (run T4) and 1.51% on the stronger grid (run T5)
   * - DR-10
     - A 16-bit generation wrapped after 85 us, so a host swap delayed past
       65,536 count changes could succeed on a stale line and hand out a buffer
       twice.
     - serious
     - The generation has 28 bits and wraps after at least 0.336 s (3.4).
       Since SR-1 no host free depends on it.
     - Message-level model (make model)
   * - DR-11
     - Writebacks waiting for their DBID could hold every staging line while
       snoop data waited, which CHI does not allow.
     - lesser
     - Each TxnID has its own staging line, and snoop data has a line that no
       writeback uses (3.7).
     - test=disable_snoop
   * - DR-12
     - A register behind a closed clock gate kept its old state through a
       synchronous reset.
     - lesser
     - Every clock gate's enable includes the asserted reset (8).
     - Four-state reset simulation (make xcheck), and test=reset_quiesced
   * - DR-13
     - One pool could take every backing row, and backing slots of 15 handles
       held 1,920 handles instead of 2,048.
     - lesser
     - Backing rows of eight handles, 2,048 in all, and a quota for each pool
       from its descriptor (4.4).
     - test=quota
   * - DR-14
     - The CHI port budget was given as 620 ps, but the period less the
       external delay and the uncertainty leaves 581 ps at A0 and 533 ps at
       B0. The 53% utilization left out hold buffers on the SRAM inputs and
       cell growth up to routing.
     - lesser
     - Budgets corrected (13.1), and hold buffers and growth counted within
       the 53% (11.3).
     - Placed and routed timing at 1.30 ns (runs S1 to S6, T2 to T5; the
       1.25 ns clock waits for revision B0), utilization in the floorplan
       check script (53.1% routed, run S6)
   * - SR-1
     - A host stored its handle into word count with a plain store before it
       swapped the control word. If the slice had pushed into that word in the
       meantime, the store overwrote a live handle, and the swap failed only
       after the handle was lost.
     - serious
     - A host frees by one compare-and-swap of an empty word from 0 to the
       handle and writes nothing else, a snoop returns the words at and above
       the count as 0, and a fill packs the non-zero words and recomputes the
       count (3.2, 3.3).
     - test=host_free, message-level model (make model)
   * - SR-2
     - A spill decided during a push stream had to write the pushed handle and
       read the same SRAM word for the spill at one edge.
     - serious
     - A push on the pool in the spill's deciding cycle is joined with it. The
       row is the top seven stored words and the pushed handle, the push's
       write is suppressed, and the count falls by seven (4.4).
     - test=refill_spill, test=workload (slice_pushes_per_cycle), pipeline
       model (make model)
   * - SR-3
     - A snoop that met an outstanding writeback was answered as not held, so
       the home node either lost the line or later wrote the stale writeback
       data over a newer owner's copy.
     - serious
     - The pool stays in the writeback-pending state until the writeback
       completes, a snoop in that state is answered from the staging buffer
       with Resp I_PD, the later CopyBackWrData carries Resp I, and a new
       acquire waits (3.7).
     - test=disable_snoop, message-level model (make model)
   * - SR-4
     - A refill read and a spill write met on the single-port backing SRAMs at
       one edge.
     - serious
     - Refill reads go first, the spilled row waits in a register while
       further spills wait, and a refill of the row in the register is served
       from it (4.4).
     - test=refill_spill, pipeline model (make model)
   * - SR-5
     - Nothing ended a DMA refill request, so a pool could stay empty with its
       one request outstanding for ever.
     - serious
     - The DMA engine ends each request with a recycle transfer with
       ``rcy_last``, which may carry handle 0, and the slice requests again if
       the total is still below the mark (5).
     - test=dma_refill
   * - RF-1
     - With the low mark at 4, the high mark at 12 and rows of eight, a refill
       from 4 landed at 12 and a spill from 12 at 4, so a pool resting at
       either count moved a row out and back every five cycles. The other
       pools of its slice gave up lane cycles to each move.
     - serious
     - The marks are 3 and 13. A refill leaves at most 12 and a spill at least
       4, so a pool that has just moved a row is never a candidate for the
       opposite move (4.4). RTL change after freeze.
     - test=idle_churn, test=workload, pipeline model (make model, variant
       with the old marks)
   * - RF-2
     - A line whose fill moved a handle to a lower word, or found a stale
       count field, was kept UC although its words differ from memory's. A
       host could drop it silently or answer a snoop without data, and the
       home then served memory's stale copy.
     - serious
     - Such a fill leaves the line UD whatever the response of CompData, and
       a snoop of it returns the data as dirty (3.5). RTL change after
       freeze.
     - test=repack, test=disable_snoop (case M5), message-level model
       (make model)
   * - RF-3
     - A snoop that reaches a slice during a fill, or up to two cycles after
       its last beat, was answered before the pops parked for that fill, where
       the plan had them replay first.
     - minor
     - The order at the slice's ports is specified as the RTL has it: the
       snoop is served first and the parked operations wait for the next
       fill. The top forwards a snoop only after CompAck, so there the parked
       operations complete first (4.6).
     - test=snoop_fill_order of the slice testbench
   * - RF-4
     - An uncontended pop was measured at 8 cycles and a push at 7, where the
       plan gives both one latency.
     - minor
     - Both are answered 7 cycles after the handshake. The pop of 8 cycles was
       held by a resting pool's refills and spills (RF-1), and with the new
       marks every uncontended pop takes 7 (4.1).
     - test=latency
   * - LR-1
     - With the refill request masked while the line was away from the
       slice, a newly enabled pool, whose line is in I, raised no request
       and stayed empty until traffic acquired its line.
     - serious
     - The evaluation takes the count as 15 while the line is not held, so
       a request is raised whenever 8 x depth + 15 is below the mark, and a
       pool enabled with a mark of 16 or more is stocked before any traffic
       (5.1).
     - test=dma_refill: pools enabled with marks 24 and 16 raise a request
       with no traffic, and a pool whose line was taken by host frees raises
       none after its last transfer or after a pop brings the line back.
       The first case passes on the evaluation without the change as well,
       so it rules out the masking but does not tell the two apart.
   * - LR-2
     - Placing and routing the base again to make room for spare cells
       would have changed the A0 layouts and the clock tree that B0 keeps
       frozen.
     - serious
     - The B0 ECO round adds the spare groups on free sites of the routed
       A0 layouts within its 4% of added or moved instances, and the spare
       flops' clocks are tied, so B0's clock tree is A0's (14, floorplan
       8).
     - The frozen check of the B0 sign-off runs, which excepts only the
       spare flops, and the ECO report with the spare cells counted
       (make eco-report).
   * - LR-3
     - Spare flops off the scan chains failed the scan shift check, which
       expects every scan flop of a level on a chain.
     - serious
     - The scan shift check names each spare flop as off the chains, with
       the reason (CLK, D, SI and SE tied, QN open), and leaves it out of
       the count. A spare flop that a metal-only revision uses joins a
       chain by metal (floorplan 8.1).
     - Scan shift simulation of the B0 netlists (make checks-slice-b0
       checks-top-b0), and the check seen to fail on an off-chain flop
       that its list does not name (Spare cells in B0 and the B1 metal-only
       ECO, section 1).
   * - LR-4
     - A held line could still give a total below the handles of the pool.
       A refill lowers the depth one cycle before it raises the count, and
       an ``rcy_last`` transfer can overtake refill handles parked in a
       replay queue.
     - lesser
     - The count is taken as 15 while a row of the pool is in flight (D+1
       and D+2). Parked handles stay uncounted, which costs at most one
       request more than the pool needs (5.1, 5.3).
     - test=dma_refill: four pools moved 100 times between totals of 19 and
       21 against mark 16 raise no request, and raise exactly one each once
       popped to 15 handles. A directed case then sweeps the start of a
       refill over the 48 cycles of the slice's pool scan, so that exactly
       one round reads the pool in cycle D+2, and fails on any request. It
       fails on the evaluation before the change in every seed tried (1 to 3, both
       simulators) and passes with the change. The parked case allows one
       request and passes without the change as well, so it holds the bound
       but does not tell the two apart.
   * - LR-5
     - The spare group named a two-input multiplexer, which the kit does not
       have.
     - lesser
     - Selection uses the AOI22x1 with the group's inverter on the select
       (floorplan 8.1).
     - The spare placement of the B0 round, which looks up each master by
       name and stops on a missing one (flow/eco/spares.tcl). No run
       records it stopping.
   * - CR-1
     - A client's pop-lane register launches into the ingress of every
       slice, so it cannot be clocked from the branch of one slice, and for
       three of the four slices its common clock point stays at the trunk's
       split. The plan counted a cut in clock pessimism on these boundary
       paths, and the worst flat paths of C0 are expected to cross the
       boundary, because B1's flat slack scaled to 1.111 ns (-97 ps) is
       worse than either level's own.
     - serious
     - The top's trunk is one common run from the mux to a late split,
       where the top's own tree leaves it too. Only registers that serve one
       slice are clocked from its branch, and no pessimism gain is counted
       until the trunk's derivation shows one (16.6, floorplan 9.3).
     - The clock pessimism of the 20 worst flat paths of C0 against those of
       B1, recorded in runs/c0_mends.rst (the boundary paths take 28.2 ps
       of setup credit against 29.1 ps, with their common point at the top
       tree's second level). make clock-pessimism-c0 now compares C0 with
       B0, and that comparison has not been run, the planned
       trunk's trial (runs/c0_build.rst, section 3, not taken), and flat
       timing of C0 (make flat-timing-c0, +21.4 ps setup and +5.9 ps
       hold).
   * - CR-2
     - Spare groups derived again for the shorter reach at 1.111 ns break
       the limit of 2% at the top. The top holds 672 spare cells in 37,050
       (1.81%), the group count grows as the inverse square of the reach,
       and even the kindest wire model gives 759 spare cells (2.05%).
     - serious
     - Each level's group count is set by the limit of 2% of its cells and
       cell area, and the reach that this count gives at 1.111 ns is
       derived (16.7, floorplan 9.2).
     - The share check of the spare placement at each C0 level
       (reports/3_place.spares.rpt, written by check_spare_groups of
       flow/eco/spares.tcl: 1.842% in the slice, 1.819% at the top, and
       seen to fail at the next finer pitch of each level), and the reach
       figure of floorplan 9.2 (19.0 um at the top, where the farthest
       register lies at 18.85 um).
   * - CR-3
     - The slice has little area for repair. Its outline is fixed and its
       cells fill 52.8% of the area outside the SRAMs, and the extra hold
       buffers and spare cells take part of the 270 um² left below 55%,
       while the plan named sizing as a first source of setup.
     - lesser
     - An area budget for the slice, setup repaired by threshold-voltage
       swap before any sizing or buffering, and utilization reported after
       placement, clock tree and routing (16.4).
     - The floorplan check of the C0 slice (scripts/check_floorplan) at
       placement, clock tree and routing (make checks-slice-c0: 49.8%,
       52.9% and 53.3%).
   * - CR-4
     - The top's port budgets left out clock OCV. They count from the mean
       clock arrival, while the port register's own clock path is derated
       by 5%, about 27.5 ps at the top's insertion of 550 ps.
     - lesser
     - The budgets inside the top are restated as 0.365 ns for CHI,
       0.545 ns for the rxq, rcy and dma ports and 0.420 ns for
       configuration (16.2).
     - The port paths in the sign-off slack of the C0 top and in flat
       timing of C0 (make flat-timing-c0).
