.. ======================================================================
.. b1_metal.rst
.. Spare cells in B0 and the B1 metal-only ECO
.. ======================================================================

===========================================
Spare cells in B0 and the B1 metal-only ECO
===========================================

1. Spare cell round of B0
=========================

The B0 round now places spare cell groups on free sites of the routed A0
layouts after its timing repair, as the floorplan's section on spare cells
derives them: one SDFHx1, AOI22x1, NAND2x1, NOR2x1, BUFx2 and INVx1 on a
TIELOx1, at a pitch of 12.96 um in the slice and 17.28 um at the top. The
legalizer moves only the new cells. The table below gives the figures of
the round as run with flow/eco/spares.tcl.

============================== ================== ==================
Figure                         bpa_slice_b0       bpa_top_b0
============================== ================== ==================
Groups                         80                 96
Spare cells                    560                672
Share of the level's cells     1.432% of 39,102   1.814% of 37,050
Share of standard-cell area    1.033% (67.65 um2) 1.471% (81.18 um2)
Farthest register from a group 18.09 um           19.06 um
Instances changed (limit 4%)   562 (1.337%)       672 (1.760%)
Flow setup / hold, B0 start    +54.9 / +4.4 ps    +42.8 / +10.9 ps
Flow setup / hold, B0 end      +55.0 / +6.8 ps    +42.8 / +10.9 ps
============================== ================== ==================

The A0 DEFs still carry the checksums of release 1.1 (make
a0-release-check). The first sign-off of the B0 frozen table failed on the
spare flops, which the logic and clock tree items count as new registers:

.. code-block:: text

   fail logic: 48 changes: spare_g000_flop (added) ...

That was an earlier layout of 48 groups. The B0 configurations list
``spare_*_flop`` under except with the reason, and frozen then passed 6 of
6 items. The scan check was seen to fail on a netlist copy with one flop
taken off its chain (``chains hold 9109 flops, the netlist has 9110 scan
flops besides 80 spares``).

2. Deriving the patch
=====================

The patch comes from scripts/eco_patch.py, which simulates the B0 netlist
and the synthesis of the patched RTL from the same random register, port
and macro values. The registers whose next state differs are the changed
ones: ``u_egress.eval_full`` (new), ``u_egress.refill_pool`` and
``u_egress.refill_valid`` in the slice, ``u_cfg_decoder.state[2:1]`` and
``u_cfg_decoder.status`` at the top. Three ways of building the patch were
tried.

- The fan-in cone of each changed register in the synthesized netlist, cut
  wherever a B0 net has the same simulated function, gave 247 gates for
  the slice's new bit. The pool state that the bit reads is a 64-way
  reduction, and under random select registers its partial terms are
  nearly constant, so no cut was found above the state flops themselves.
- A description of the patch over the B0 registers (eco/b1/slice.eco and
  top.eco), whose terms reuse B0 nets of equal simulated function, gave 25
  gates in the slice. At the top it gave 9 gates, because the 15-bit OR of
  the reserved bits is almost always 1 under random values, so an AND with
  it matched a B0 net without it. The reuse now requires that both inputs
  of a term matter and that the result takes both values at least 64
  times in 8,192, and the top's patch became 59 gates.
- The data inputs of the changed registers are patched where the
  reference differs and the register outputs whose loads read the new
  count are moved to an OR with the new bit. The slice's count of 15 is
  such a move, since the synthesis merged it into the comparator.

After mapping, the patched B0 netlist is simulated again with fresh values
against the reference. The proof is the equivalence check, below.

3. Layout
=========

flow/eco/slice_b1.tcl and top_b1.tcl connect the spare cells, move the
loads and data inputs, and route only the nets whose connections changed,
on the B0 databases with their fill. The slice's new bit sits on
spare_g049_flop, clocked from the leaf net clknet_leaf_107_clk of its
neighbour u_hdr.g_entry[29].g_used.state[2] and inserted ahead of that
flop in its scan chain.

The first route of the top missed setup by 48.5 ps at
``u_cfg_decoder.state[1]``: its data input had to go through a NOR2 spare
80 um away, since the gates of the reserved-bit OR had taken the near
ones. The gates that drive a register or moved loads now take the nearest
spares first, and the state bit that the patch sets alone waits for the
end of reset. The table below gives the figures of the final patch.

============================== ================== ==================
Figure                         bpa_slice_b1       bpa_top_b1
============================== ================== ==================
Patch gates                    25 (AOI22 6, INV   58 (AOI22 10, INV
                               5, NAND2 10, NOR2  3, NAND2 18, NOR2
                               4) and 1 flop      27)
Distance to the gate's place   median 11.9, max   median 42.7, max
                               18.9 um            90.8 um
Instances changed              0 of 42,599        0 of 38,862
Instances reconnected          31                 62
Nets with new connections      74                 143
Flow setup / hold, B0          +55.0 / +6.8 ps    +42.8 / +10.9 ps
Flow setup / hold, B1          +42.4 / +6.9 ps    +42.8 / +10.9 ps
============================== ================== ==================

The slice loses 12.6 ps of setup on the path from
``u_backing.refill_pool[5]``, whose output now also reaches the patch's
compare. The leaf net of the new flop took one sink more; its arrival rose
by 3.5 ps at the slow corner and the spread among its sinks from 0.5 to
0.7 ps:

.. code-block:: text

   B0     leaf clknet_leaf_107_clk: 13 sinks, arrival 280.2 to 280.8 ps, spread 0.5 ps
   B1     leaf clknet_leaf_107_clk: 14 sinks, arrival 283.7 to 284.3 ps, spread 0.7 ps

4. Proof and sign-off
=====================

The first equivalence run compared the routed netlist with the synthesis
as a B0 round does, and failed on the scan outputs, which the synthesis
lacks. With the scan outputs removed and scan_en held at 0 it stopped on a
control hazard, a scan connection across two clock gates that the
synthesis lacks. The check for B1 turns that rule off and then passed,
strict and register by register, at both levels.

The first sign-off of the slice's B1 (build/signoff_slice_b1_first.log)
failed rtl, frozen and record:

.. code-block:: text

   fail clock_tree: 1 changes: spare_g049_flop (was on spare_g049_tie.L, is on clkbuf_leaf_107_clk.Y)
   fail listed: 1 frozen.except names that match no change: spare_g049_flop/CLK
   fail registers: 8 of 9111 registers' next states differ from the RTL: u_egress.refill_pool[0], ...

The except entry names the flop as the check prints it. The rtl check had
paired the RTL's ``u_egress.eval_full`` with the spare flop's output net,
which carried that name and the register's complement. Named
``u_egress.eval_full_n``, the net no longer pairs by name, and rtl, frozen
and equiv passed. Record failed because B1 had no recorded figures yet.

The whole run of the B0 slice with its spare cells (S23) passed, its record
within tolerance of release 1.1's figures. The whole run of the top's B1
(T24) passed every check but two:

.. code-block:: text

   fail bpa_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL bpa_top_b1 (not signed off): 29 passed; failed: levels, record

The slice's B1 GDS had been written again after the renamed net, so its last
whole run (S24) judged an older file; make signoff runs the slices first.
Record failed because B1 had no recorded figures, which ``signoff run
--record`` then wrote for both B1 configurations. Its setup was +63.8 ps
and hold +10.3 ps at FF, and the top's own power 19.7 mW without its
slices.

5. Link request mend
====================

The link request of the node fell while flits were still owed (interface,
section 7.2): ``node_busy`` left out the snoop in the SNP input register and
the DAT beat between its staging read and ``txdat_flitv_q``, and a snoop on
the port in the cycle of the decision was not seen at all. B1 takes C0's
mend of ``bpa_chi_rn`` unchanged (eco/b1/rtl_mends.patch), with its three
directed cases and the home node's checks (eco/b1/bench_mends.patch).

The synthesis had merged ``node_busy`` into one net, the input B of the AND2
at the data input of ``txsactive_q``, which also reaches the link request
and the idle bit of ``STATUS``. The description moves its loads to an OR
with the three flit registers (``move_loads``, new in scripts/eco_patch.py)
and adds the snoop port to the link request's data input. A first version
patched the idle bit's data input with the full decode of a ``STATUS`` read,
22 gates more, whose loads on the address complements slowed the B1 check
of the reserved bits to -69.7 ps at ``u_cfg_decoder.state[2]``. The
simulation of the patch cannot tell these registers apart, since
``node_busy`` is almost always 1 under random values, so the equivalence
check alone judges them.

The table below gives the figures of the top's patch, of which 58 gates are
B1's own (section 3), from the same build as its B0 start.

============================== ==========================================
Figure                         bpa_top_b1
============================== ==========================================
Spare cells used               66 (AOI22 10, INV 6, NAND2 22, NOR2 28)
Distance to the gate's place   median 37.5, max 90.8 um
Instances changed              0 of 38,862
Instances reconnected          73
Nets with new connections      163
Flow setup / hold, B0 start    +42.8 / +6.5 ps
Flow setup / hold, B1          +42.7 / +6.5 ps
============================== ==========================================

Without the RTL mend the directed cases fail as the defect describes:

.. code-block:: text

   BENCH FAIL at cycle 326: transmit link request lowered with WriteBackFull TxnID 0 of line 30 still open
   BENCH FAIL at cycle 326: txsactive low at the edge that carries CopyBackWrData DataID 2 with TxnID 43
   BENCH FAIL at cycle 6831: data flit sent outside RUN

6. Slice mends left to C0
=========================

C0's mends of the writeback candidate (``bpa_snoop_responder``), the refill
scan (``bpa_slice_egress``) and the need flag (``bpa_hdr_file``) were tried
on the B0 slice and are not in B1. They pass the simulation of the patch,
and the first of the layouts below passed the equivalence check, but none
meets the slice's clock. The spare groups lie at a pitch of 12.96 um, so
only 11 of the 80 lie within 30 um of the 48 header entries, while the need
flag alone takes 2 to 3 gates for each pool. The refill scan's path starts
from ``eval_hit``, which arrives at 1,265.6 ps against 1,438.4 ps required at
``scan_sel[30]``, and the scan logic that B0 has behind the scan read takes
381 ps of the path.

The table below gives the slice's setup at the slow corner for each trial.

========================================== ======= ========== ===================================
Trial                                      Gates   Setup (ps) Worst endpoints
========================================== ======= ========== ===================================
All three, one disable net to 48 pools     200     -738.6     wb_cand_valid, 48 need flags, 2.23
                                                              ns slew on the disable net
All three, per pool gate enables           250     -1,151.9   wb_cand_valid, need, enable
Writeback and refill scan                  101     -328.9     wb_cand_valid, 48 scan_sel
Writeback, pools paired by place           101     -374.8     wb_cand_valid
Writeback alone, by gate enables           97      -291.1     wb_cand_valid
========================================== ======= ========== ===================================

Gates include B1's own 25. In the last trial the worst path starts at
``logic_rst_n`` and reaches the gate enable through the reset tree at 907
ps. The candidate is 0 in every cycle in which that reset term changes, so
the path is false, but no constraint of B1 says so. Without it the worst
paths to ``u_snoop.wb_cand_valid`` are these:

.. code-block:: text

   u_egress.cfg_write_act$_DFFE_PP_/CLK             -38.6 ps
   u_egress.cfg_act$_SDFFE_PP0P_/CLK                 -7.8 ps
   u_hdr.g_entry[2].g_used.enable$_SDFF_PP0_/CLK   +118.3 ps

The writeback mend would thus need a false path from the reset through the
gate enables and about 40 ps more. The descriptions of these trials, and
the primitives that they added to the script, were not kept.
