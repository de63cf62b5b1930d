.. ======================================================================
.. b1_function.rst
.. Bench checks of the two B1 functional changes
.. ======================================================================

=================================
Revision B1 function on the bench
=================================

1. Changes under test
=====================

Revision B1 changes the slice's DMA refill evaluation and the configuration
decoder. In the slice, a pool whose line is not held in UC or UD, or whose
backing row is on its way to the line in cycles D+1 and D+2 of a refill, is
evaluated with a line count of 15 in place of the header count. The header
count of a line that has left the slice is stale, and during a refill the
depth falls one cycle before the count rises, so A0 could undercount a pool
and raise a request that it does not need. In the top, a ``DESC`` write with
any of the reserved bits 63:49 set is answered with status 2 and writes
neither the descriptor table nor the slice.

The bench and model changes stand in ``eco/b1/bench.patch``, which
``make b1-sources`` applies after ``eco/b1/rtl.patch``. The checks of the
slice change are in the ``dma_refill`` run of the design bench, before the
cases that it already had, and those of the decoder change are at the end of
the ``config`` run. No run was added. The model now predicts status 2 for a
``DESC`` write with a reserved bit set, and keeps the pool's own descriptor
in force while such a write is open.

2. Checks
=========

The directed cases use pools that no other case of their run touches, and
hold every refill request at the DMA engine unless noted. The table below
lists each added check and each changed expected outcome, with its run and
its result on the unpatched RTL (A0) and the patched RTL (B1).

============ ===== ===== ==============================================================
Run          A0    B1    Check or changed outcome
============ ===== ===== ==============================================================
dma_refill   pass  pass  Pools enabled after reset with marks 24 and 16, lines in I,
                         raise one request each with no traffic
dma_refill   FAIL  pass  Pool enabled after reset with mark 15 raises no request while
                         its line is in I
dma_refill   pass  pass  A last transfer of handle 0 ends the request, and the pools
                         still below their marks raise the next one within 100 cycles
dma_refill   FAIL  pass  Mark 15 pool raises exactly one request once a pop has brought
                         its line in empty
dma_refill   FAIL  pass  Pool whose line was taken by host frees (14 handles at home,
                         header count 2, mark 12) raises no request after its last
                         transfer, and ``refill_pending`` reads 0
dma_refill   FAIL  pass  The same pool raises none after a pop brings the line back
                         with 13 handles
dma_refill   pass  pass  At most one request while two refill handles are parked
                         behind a held ReadUnique and the last transfer is answered
                         ahead of them
dma_refill   pass  pass  No request after the parked handles land at 16 against mark 16
dma_refill   FAIL  pass  Four pools moved 100 times between count 5 at depth 2 and
                         count 11 at depth 1 (total 19 to 21, mark 16) raise no request
dma_refill   FAIL  pass  The same pools popped to 15 handles raise exactly one request
                         each
config       FAIL  pass  ``DESC`` writes with bit 49, bit 63 or bits 55:50 set are
                         answered status 2
config       FAIL  pass  ``DESC`` read after each returns the old descriptor in all 64
                         bits
config       FAIL  pass  ``POOLSTAT`` after each shows enable 1 and no request pending,
                         and the refused mark of 40 raises no request
config       FAIL  pass  Refused quota of 5 leaves the depth at the old quota of 1
config       FAIL  pass  ``DESC`` write with bits 63:49 clear and bit 48 set is written
                         whole, and its quota of 2 takes effect
all runs     n/a   n/a   The model expects status 2 for a ``DESC`` write with a
                         reserved bit set, where it expected 0
reset_ports  pass  pass  The slice bench case ``requests_held`` raises the refill mark
                         of pool 2 from 4 to 16, since its line in ACQ now counts 15
============ ===== ===== ==============================================================

Some A0 failures follow from an earlier one. The counts of the later
``dma_refill`` checks include the requests that A0 raised before them, and
the check of the accepted write finds the depth left by the refused quota
that A0 wrote.

The in-flight case depends on the slice looking at the pool in the one cycle
D+2 of a refill, which happens about once in 48 refills, so the gaps between
its rounds are random and four pools take part. On A0, each of 30 seeds made
two to four of the four pools raise a request. On B1, ``dma_refill`` and
``config`` passed with seeds 1 to 20.

3. Verdicts
===========

The unpatched RTL was run with the bench patch alone, and the patched RTL
with both patches, on commit 6487202.

.. code-block:: text

   make bench-b1 B1_PATCHES=eco/b1/bench.patch
   make bench-slice-b1 B1_PATCHES=eco/b1/bench.patch
   make bench-b1
   make bench-slice-b1

On the unpatched RTL ``dma_refill`` and ``config`` failed, and the other
fourteen runs and both slice runs passed.

.. code-block:: text

   dma_refill       FAIL     1.5 s  exit 0
       BENCH FAIL at cycle 259: pool 161, enabled after reset with mark 15 and its line not held, raised a refill request
       BENCH FAIL at cycle 990: pool 162, its line away with 14 handles and header count 2, raised a refill request against mark 12
       BENCH FAIL at cycle 7254: pool 36, 19 to 21 handles against mark 16, raised 2 refill requests in 100 refills
       BENCH FAIL at cycle 7280: pool 170, 19 to 21 handles against mark 16, raised 1 refill requests in 100 refills
   config           FAIL     1.5 s  exit 0
       BENCH FAIL at cycle 5533: configuration command at 0155 answered status 0, expected 2
       BENCH FAIL at cycle 5545: DESC of pool 85 reads 0000012b4b402000 after the malformed write 0002012b4b402000, expected 0000012b4b402001
       BENCH FAIL at cycle 5796: pool 85 with 4 handles and mark 0 raised a refill request after the malformed descriptor 8000012b4b402051
       BENCH FAIL at cycle 5989: pool 85 has depth 5 after a malformed descriptor with quota 5, expected its quota of 1

On the patched RTL all sixteen runs of the design bench and both slice runs
passed.

.. code-block:: text

   dma_refill       pass     1.8 s  exit 0
   config           pass     1.2 s  exit 0
   pops OK 1082 EMPTY 130, pushes OK 1128 FULL 0, ReadUnique 17, WriteBack 1, snoops 2/0, host frees 25, refills 85/85
   reset_ports      pass     0.0 s  exit 0
   snoop_fill_order pass     0.0 s  exit 0

4. Mutants
==========

Each mutant below was one edit of the patched sources, built and run on
``dma_refill`` and ``config`` (the last one on ``dma_refill`` alone). A
mutant counts as killed when a run fails.

============================================================= ========== ==========================================
Edit                                                          Verdict    First check that failed
============================================================= ========== ==========================================
``slow_state[2]`` replaced by 0 in ``eval_full``              survives   none, see below
``slow_state[2]`` replaced by 1 (every line counted full)     killed     Mark 15 pool held empty raised no request
``row_busy &`` replaced by ``row_busy |``                     killed     Pools popped to 15 raised no request
``row_pool == scan_ptr`` replaced by ``!=``                   killed     In-flight rounds raised requests
``scan_ptr`` replaced by ``eval_pool`` in the row term        killed     In-flight rounds raised requests
Row term removed from ``eval_full``                           killed     In-flight rounds raised requests
Held term removed from ``eval_full``                          killed     Mark 15 pool in I raised a request
``4'd15`` replaced by ``4'd14`` in ``eval_line``              killed     Mark 15 pool in I raised a request
``word[63:49]`` narrowed to ``word[62:49]``                   killed     Write with bit 63 answered status 0
``word[63:49]`` narrowed to ``word[63:50]``                   killed     Write with bit 49 answered status 0
``word[63:49]`` widened to ``word[63:48]``                    killed     Descriptors with bit 48 answered status 2
``!=`` replaced by ``==`` in ``desc_reserved``                killed     Every plain ``DESC`` write answered status 2
``at_desc &`` removed from ``desc_reserved``                  killed     ``CTRL`` write answered status 2
Refused write still executes (next state ``ST_EXECUTE``)      killed     Status 0, descriptor written
Refused write not marked malformed                            killed     Status 0 with nothing written
``pending_set`` tied to 0                                     killed     Second request while one is outstanding
============================================================= ========== ==========================================

The surviving mutant is equivalent. With ``slow_state[2]`` at 0 the held
term reads ``~slow_state[1]``, which differs from the original only in
states 6 and 7, and no pool reaches them.

5. Directed D+2 case
====================

The in-flight case of section 2 meets cycle D+2 through random gaps. A
directed case was added to test=dma_refill in the bench patch, with checks
alone. An idle slice reads its 48 pools in turn, one a cycle. A second pool
of slice 0 keeps a refill request that the DMA engine holds, and the moment
the engine takes that request marks where the scan stands. The two pops
that start a refill of pool 37 then follow that mark after 0 to 47 cycles,
and pushes spill the row back, so the pool's total stays at 19 to 21
handles against its mark of 16. One offset puts the pool's read in cycle
D+2. No round may raise a request. Each round also checks that its pops
were taken at the same delay after the probe request, and that the pool
status reads count 11 and depth 1 after each refill and count 5 and depth
2 after each spill, and reports "case not reached" otherwise.

The case was run on the A0 RTL with the B1 bench and on the B1 sources,
seeds 1 to 3, in both simulators. On A0 it fails in every seed at the same
offset of 31 cycles, and both simulators print the same line:

.. code-block:: text

   BENCH FAIL at cycle 12131: pool 37 raised a refill request at cycle
   12106, its pops taken 31 cycles after the probe request: its read in
   cycle D+2 of the refill took depth 1 and count 3, 11 handles against
   mark 16

On B1 test=dma_refill passes for the three seeds in both simulators, and
all 16 default runs of the B1 bench pass. The run of test=dma_refill grew
from about 16 us to 26 us of simulated time, against a watchdog of 60,000
cycles. The "pops taken at the same delay" check was seen to fail with
random gaps of 50% added to the pop lane.

6. Not checked
==============

The parked case cannot tell A0 from B1. Both raise exactly one request when
the last transfer overtakes the parked handles, because the handles are not
counted in either, and the check allows one. It was seen to fail with its
limit lowered to 0. The changed slice bench case passes on A0 as well, and
it only keeps its request raised under B1.

The B1 sources were not run in the four-state simulator, for which the B1
make include has no target. The in-flight case relies on random gaps, so a
seed can in principle miss every D+2 cycle on A0, although none of the 30
seeds tried did.

The directed case of section 5 sees only the ports. That its failing round
reads the pool in D+2 was shown by a monitor inside the slice in runs that
are not kept (on A0 and on B1, one read in D+2 with depth 1 and count 3),
and the bench infers the cycle from fixed latencies of the scan and the
pops. Other traffic in slice 0 would spoil those latencies, and the case
keeps the slice quiet. On A0 the earlier B1 cases also fail, and a run
stops after 20 errors, so a seed with more early failures could stop
before the directed case.
