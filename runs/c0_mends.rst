.. ======================================================================
.. c0_mends.rst
.. Record of the function mends and the C0 layout that carries them
.. ======================================================================

==========================================
Paulownia-BPA function mends and C0 layout
==========================================

1. Defects and tests
====================

Five defects of the function were shown at the ports of ``bpa_top``: the
CHI link request falling while flits were owed, the writeback read of a
pool enabled just before it, the refill scan skipping the pool after a
raised one, a stray ``rcy_last`` doubling a request that waits in the top,
and a line acquired for an operation already answered DISABLED. The
specification of commit 96f7edd gives each cause and mend in section 16.9. Each has a
directed case, written from the defect's description and the interface
rather than from the mend, and three checks run in every bench run: no
transmit link request lowered with a transaction open or a snoop taken in
RUN unanswered, ``chi_txsactive`` high at every CopyBackWrData beat, and
no ReadUnique without an operation on its pool within 300 cycles.

The C0 bench on B1's RTL as released (commit f23c5f8) fails in the runs
that hold the cases, with these lines among others:

.. code-block:: text

   reset_quiesced  transmit link request lowered with WriteBackFull TxnID 0 of line 30 still open
   config          snoop TxnID 33 of pool 178, taken in RUN 2 cycles after the write of
                   link_enable 0 was taken, left unanswered when the link stopped
   disable_snoop   pool 161 enabled 3 cycles after its fill holds 3 handles in its line and
                   1 rows, 11 handles in all, but 19 were stored: a refill and the writeback
                   read lost a row
   dma_refill      pool 13 got 0 refill requests in 4000 cycles, its neighbours 12 and 14
                   got 80 and 80
   dma_refill      pool 40 raised 2 refill requests after a last transfer of handle 0
                   answered while its request waited, expected 1
   disable_snoop   pool 222 enabled with no operation sent acquired its line, 1 ReadUnique
                   after its pop was answered DISABLED in round 0

The txsactive check also fails the runs disable_snoop, config and repack
on B1, since B1 as released lowers ``chi_txsactive`` before the last beat
of every writeback. On the mended C0 sources all 16 runs of ``make
bench-c0`` pass at 1.111 ns, and B1 with the link mend passes all 16 runs
of ``make bench-b1``.

One existing check of the bench's model had to change. With the scan
mended, pool 111 of the refill case was raised just before its mark was
written 0, and its request showed at ``dma_req`` 18 cycles after the
write's answer, behind the requests of the other slices and the
descriptor table's configuration writes. The model judged a request
against its descriptor once that had been stable for 16 cycles. It now
waits 72 cycles, the bound of three requests of each of the four slices
at six cycles a lookup.

2. Where each mend went
=======================

B1 is a metal-only revision on B0's spare cells. The link mend went there,
with 8 gates more than B1's own 58 and 0 instances changed ("Spare cells
in B0 and the B1 metal-only ECO", section 5). The three slice mends were
tried there and none met 1.25 ns (section 6 of that record), and the
stray ``rcy_last`` mend needs 192 registers against the top's 96 spare
flops. Those four are C0's alone, in eco/c0.

3. C0 slice
===========

The first C0 slice with the mends and the SRAM check derate kept A0's hold
margin (6 ps for flat timing and 3 ps of drift from the global routes).
It ended at 1.9 ps of hold at ``u_backing.g_column[3].u_ram.u_macro``
``addr_in[6]``, 7.1 ps below the global-route figure, and the top's hold
ECO then stopped on a flat miss inside a slice, which it cannot mend.

=================================== ============ =============== ==========
C0 slice build                      Hold buffers Final hold (ps) Taken
=================================== ============ =============== ==========
A0's margin of 9 ps                 about 1,600  +1.9            no
Drift of 10 ps for every end        3,929        +10.3           no
7 ps more uncertainty at the SRAMs  1,602        +5.9            yes
=================================== ============ =============== ==========

The last build gives the SRAMs' clock pins 15 ps of hold uncertainty in
the layout's constraints only (constraints/bpa_slice_c0/flow.sdc). Its
record run: setup +73.7 ps, hold +5.5 ps, 92.93 mW, 6,615.4 um2 of cells.

4. C0 top
=========

The top's synthesis holds 7,914 registers, 192 more than before for the
bitmap of requests taken at ``dma_req``. Its first whole sign-off run
failed the crossings check:

.. code-block:: text

   fail unlisted/func: 192 crossings with no [[crossing]] entry: rst_n (asynchronous)
     to u_dma_refill.g_outstanding[3].outstanding[9] (clk)

The bitmap counted a recycle transfer with the port's ``rcy_ready``, which
the reset synchronizer's output gates. It now counts with the crossbar's
own ready, as the crossbar does (commit 96f7edd). That top's layout also
raised the register slack at the 5th percentile from 87.7 to 100.1 ps.

=================================== =============== ===============
C0 top, routed                      Before the mend After the mend
=================================== =============== ===============
Flat setup, func (ps)               +15.3           +21.4
Flat hold, every mode (ps)          +5.9            +5.9
Register slack, 5th percentile (ps) +87.7           +100.1
Hold buffers                        3,012           2,863
Spare groups, share of cells        98, 1.829%      99, 1.819%
=================================== =============== ===============

The hold ECO of the top, run on both layouts, found no top end under 3 ps
in flat timing and changed none of their 40,010 and 40,197 instances, so it
stands outside the build.

5. Sign-off
===========

The whole sign-off runs of the C0 layouts of commit 96f7edd:

.. code-block:: text

   SIGNOFF PASS bpa_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice gave setup +73.7 ps and hold +5.5 ps, 0.44% of IR drop and 92.9
mW, the top +33.7 ps and +9.2 ps, 1.82% and 393.4 mW with its slices.
Both ran the C0 bench before the case of a DESC write that keeps a pool
enabled, which came after a survivor of the slice's mutant draw in the
need flag's mend. With that case the CI's C0 function runs caught 96.7% of
the top's mutants, against 93.3% in the top's sign-off run.

B1's layouts with the link mend, of commit 5a8c04b, pass their whole runs
as well:

.. code-block:: text

   SIGNOFF PASS bpa_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpa_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

The B1 top gave setup +62.5 ps, hold +10.3 ps, 1.70% of IR drop and
367.4 mW with its slices.

