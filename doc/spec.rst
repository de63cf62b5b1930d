.. ======================================================================
.. spec.rst
.. Specification of the Paulownia-BPA buffer pool allocator
.. ======================================================================

============================
Paulownia-BPA specification
============================

1. Function
===========

Paulownia-BPA hands 32-bit buffer handles to the receive path of a SmartNIC
and takes them back. It keeps 192 free-buffer pools, each a stack of handles.
The top 64-byte line of each stack is held coherently over an AMBA CHI
request-node port, and host cores free buffers into that line while the NIC
pops and pushes. Four identical slices own 48 pools each. The top holds
the request crossbar for four receive-queue clients and the recycle port, the
CHI port, the staging buffer, the descriptor table, the configuration decoder
and the DMA refill port. Ports, transfers and registers are specified in
"Paulownia-BPA interface", and its sections are cited here by number.

The block is built in ASAP7 as two levels. ``bpa_slice`` is hardened once and
placed four times in ``bpa_top`` as ``u_slice0`` to ``u_slice3``, and the top
adds its own logic and two SRAMs. Revision A0 runs at 1.30 ns. Revision B0
runs at 1.25 ns and is made only by timing ECO on the routed A0 databases
(section 14). Revision C0 runs at 1.111 ns and is built from its own
synthesis at both levels (section 16).

The units are listed below. All are built at full size from the first
synthesis.

======= ======================= ================================================
Level   Module                  Function
======= ======================= ================================================
slice   bpa_slice_ingress       Input registers of the pop, push, snoop, fill and configuration ports
slice   bpa_hdr_file            One header entry per pool, in flops (section 4.2)
slice   bpa_cas_unit            Header stage, where all operations meet the header in one read-modify-write cycle
slice   bpa_replay_queue        Operations parked until their line is held
slice   bpa_line_store          Eight line SRAMs, one 512-bit read and one masked 512-bit write per cycle
slice   bpa_handle_extract      Selection of one handle from the line read for the pop response
slice   bpa_backing_stack       Four backing SRAMs as 256 rows of eight handles, link table, free list, refill and spill registers
slice   bpa_snoop_responder     Snoop and writeback reads, snoop image, four data beats
slice   bpa_acquire             Acquire and writeback requests, fill beats and their packing
slice   bpa_slice_egress        Response queues, snoop answers and DMA refill requests
top     bpa_req_xbar            Pop lanes 4 to 4, push lanes 5 to 4, response return
top     bpa_chi_rn              CHI channels, credits, link activation, transaction table, fill buffer, snoop distribution
top     bpa_stage_buf           Staging buffer for snoop and writeback data in front of TXDAT
top     bpa_desc_table          Descriptor table, one word per pool identifier
top     bpa_cfg_decoder         Configuration packets in, responses out
top     bpa_dma_refill          Refill requests from the slices to the DMA port, record of the requests that the port has taken
======= ======================= ================================================

Clock gates, the test clock mux, the reset synchronizer and all SRAMs sit
behind the wrappers ``bpa_clock_gate``, ``bpa_clock_mux``, ``bpa_reset_sync``
and ``bpa_ram_*`` in rtl/common, at both levels.

2. Pools, slices and pool identifiers
=====================================

A pool is named by an 8-bit identifier {slice[1:0], local[5:0]}. The crossbar
routes a request on the slice bits, and the slice sees only the local index,
which also addresses the pool's header entry and its line in the line store.
The descriptor table at the top is addressed by the full identifier.

``POOLS_PER_SLICE`` is the only sizing parameter, and it is 48, so the block
has 192 pools. Trial synthesis gave 36,838 cells per slice at 64 pools and
32,007 at 48, and 48 was chosen because it is the accepted value (48 to 64)
nearest the estimate of 26,000 cells. Throughput and latency do not depend on
it.

Local indices 48 to 63 are not implemented and have no header entry. A pop or
push on such a pool is answered DISABLED (section 4.3, rule 3), except a push
of handle 0, which rules 1 and 2 answer OK or INVALID. Its descriptor word
and its POOLSTAT address behave as interface section 6.2 gives.

The sizes below are fixed in the RTL.

=============================== ====== ==========================================
Parameter                       Value  Meaning
=============================== ====== ==========================================
``POOLS_PER_SLICE``             48     Pools implemented in each slice
Spill register                  1      Row of eight handles waiting for the backing port
Staging lines for transactions  16     One for each TxnID, 0 to 15
Staging lines for snoop data    1      Line 16, one snoop answered at a time
=============================== ====== ==========================================

3. Line format and coherence
============================

3.1 Line and window
-------------------

A line holds 16 words of 32 bits. Words 0 to 14 hold handles, and word 15 is
the control word {generation[27:0], count[3:0]} (interface section 8). The
256 lines of the pool identifiers lie in one aligned 16 KiB window at
``WINDOW.base``, with the line of pool p at base + 64p. A snoop address
therefore gives the slice in bits [13:12] and the local index in bits [11:6].
The lines of the 64 identifiers that are not implemented are never acquired,
and a snoop of one is answered SnpResp I.

While a slice holds a line (UC or UD), the count and the generation live in
the header entry and the line store keeps words 0 to 14. The line store's
copy of word 15 is not used. Words at and above the count may still hold
handles that were popped, and they are not read as handles.

3.2 Host frees
--------------

A host core frees a buffer with one compare-and-swap of an empty word among
words 0 to 14, from 0 to the handle. It writes no other word, and in
particular not word 15. A word that reads 0 in a line held by a host is free,
because the slice returns all words at and above the count as 0 and handle 0
is not stored. A host that finds no empty word returns the buffer through the
recycle port. Because a host free does not depend on the control word, a host
free and a NIC operation cannot overwrite each other's handle, in whatever
order the home node grants them the line.

3.3 Snoop image and fill packing
--------------------------------

The slice gives up a line as its snoop image. Words 0 to count-1 hold the
pool's handles, words count to 14 are 0, and word 15 is {generation, count}
from the header. A writeback carries the same image.

A fill packs the line. Every non-zero word among words 0 to 14 is a handle.
The fill writes these handles, in word order, into words 0 to n-1, where n is
their number, sets the count to n and sets the generation to bits [31:4] of
word 15. The count field of word 15 is not used as the count, because host
frees do not update it. The packed line is written into the line store by one
write after the fourth fill beat. The fill repacks the line when it moves a
handle to a lower word, or when the count field differs from the packed
count. A repacked line differs from the home node's copy, so the pool is then
held dirty (section 3.5).

3.4 Generation
--------------

The generation is incremented in each header cycle that changes the count
while the slice holds the line. A joined pop and push leave it unchanged, and
a refill or spill joined with a pop or push increments it once. It therefore
advances at most once a cycle for each pool, and it wraps after no fewer than
2^28 cycles, which is 0.349 s at 1.30 ns and 0.336 s at 1.25 ns. Software can
compare two readings of word 15 taken closer together than that to see whether
the pool changed between them. No host free relies on it.

3.5 Line states
---------------

Each header entry holds one of the six states below (``POOLSTAT.state``,
interface section 6.2).

===== ====== ========= ==================================================================
Code  Name   Line held Meaning
===== ====== ========= ==================================================================
0     I      no        Not held
1     ACQ    no        Acquire requested, ReadUnique outstanding or fill in progress
2     UC     yes       Held clean, filled with UC and not repacked, count unchanged since
3     UD     yes       Held dirty, filled with UD_PD or repacked, or count changed since
4     SNP    yes       Line read for a snoop, answer not yet fully sent
5     WB     no        Line copied to the staging buffer, writeback pending
===== ====== ========= ==================================================================

The state changes as follows.

====== ================================================================ ======
From   Event                                                            To
====== ================================================================ ======
I      The pool is enabled and has a parked operation                   ACQ
ACQ    Fill written, ``fill_dirty`` 0 and the line not repacked         UC
ACQ    Fill written, ``fill_dirty`` 1 or the line repacked              UD
UC     Header cycle that changes the count                              UD
UC, UD Header cycle of a snoop, in which the line is read               SNP
SNP    Last beat of the snoop data sent                                 I
UC, UD Pool disabled and line read for the writeback                    WB
WB     ``fill_wbdone`` for the pool                                     I
====== ================================================================ ======

A snoop of a pool in I, or in ACQ before the first beat of its fill has
reached the slice, is answered at once as not held and changes nothing. A
snoop that meets the fill of its pool waits for the fill write and is then
served as a snoop of a held pool (section 4.6). A snoop of a pool in WB is
answered as not held, after the last beat of its writeback line if that is
still being sent (section 3.7). UD is answered as dirty data and UC as clean
data. A line filled with UD_PD, or granted UC and repacked by its fill
(section 3.3), is therefore returned with Resp I_PD even when its count has
not changed.

3.6 Acquire and fill
--------------------

The first operation parked on a pool in I raises an acquire (``acq_wb`` 0),
for which the top issues ReadUnique. A pool in WB raises its acquire only when
the writeback has ended. The top collects the two CompData beats in its fill
buffer, sends the line to the slice as four fill beats in consecutive cycles,
and sends CompAck after the fourth beat. The slice applies a fill before any
snoop that it takes afterwards. A snoop that the home node sends after
CompAck therefore finds the line held.

3.7 Writeback and the writeback-pending state
---------------------------------------------

When a pool that holds its line is disabled, the slice reads the line as it
would for a snoop (section 4.6), and the pool enters WB at that read. Every
disabled pool that holds its line is a writeback candidate, and the one with
the lowest local index is registered one cycle before its read is requested.
A configuration write to any candidate drops the registered candidate for one
cycle. The pool of a writeback read is therefore still disabled in the cycle
in which the read is requested, and it decides no refill in that cycle or in
the header cycle of the read (section 4.4), so no refill row is written into
a line that has been copied. The slice then offers a writeback on its acquire
port (``acq_wb`` 1) and sends the four beats with ``snp_dat_wb`` 1 right after
the handshake. The top takes the offer
only with a TxnID free, which brings the staging line of that TxnID. The top issues WriteBackFull once
the line is in the staging buffer. The pool stays in WB until the top reports
with ``fill_wbdone`` that CopyBackWrData has been sent.

The top answers a snoop of a line in WB from the staging buffer with
SnpRespData and Resp I_PD, and then sends the writeback data with Resp I
(interface section 7.5). If the four beats from the slice have not yet
arrived, the answer waits for them. A second snoop of the line in WB is
answered SnpResp I, because the node no longer has the line. The top keeps the
staging line until the writeback data has been sent.

A snoop can meet a writeback that the slice has read but the top has not yet
taken. The slice takes the snoop, starts no further writeback while it holds
it, and keeps offering the writeback. The top takes that slice's writeback
while the snoop waits, keeping line 16 reserved for the snoop. The slice
answers after the last writeback beat, as not held if the snoop is of the
written-back pool and otherwise as usual. A snoop answered as not held is
classified again at the top, so one that met the writeback is answered from
the staging buffer as above. Because every transaction has a
staging line of its own and snoop data has line 16, a writeback waiting for
its CompDBIDResp cannot hold back snoop data.

3.8 Link deactivation
---------------------

The node raises ``chi_txlinkactivereq`` when ``CTRL.link_enable`` is 1 and
the transmit link is in STOP (interface section 7.2). It lowers the request
when ``CTRL.link_enable`` is 0, the transmit link is in RUN, no snoop is on
the SNP port and the node is not busy. The node is busy while its
transaction table holds a transaction, a snoop is queued or in service, a
snoop waits in the SNP input register, or a DAT beat has been read from the
staging buffer and not yet sent. A busy node keeps ``chi_txsactive`` high and
reads 0 in ``STATUS.idle``. The last beat of a SnpRespData or CopyBackWrData
therefore leaves in RUN, and a snoop that crosses while both link signals are
1 is answered before the link stops. A snoop that crosses after the request
has fallen is answered once the link runs again.

4. Slice pipeline
=================

4.1 Stages and latency
----------------------

A pop passes through the registers below, one cycle each. Cycles are counted
from the edge of its handshake at the client port (cycle 0), and each row
gives the register that holds the operation in that cycle and the work done
from it.

====== ====================== ======================================================
Cycle  Register               Work
====== ====================== ======================================================
1      Top ingress            Port register at the notch edge, round-robin arbitration for each slice and lane
2      Crossbar               Lane register of the slice, wire to the slice
3      Ingress and issue (I)  Two-entry input queue of each lane, ready from a register. Issue from its head, where the replay or new operation and the side operation are chosen, refills and spills are decided and the pool number is decoded to a registered one-hot select
4      Header (H)             Entry read, state and count checks, count and generation update, write enables, line SRAM address and data
5      Memory (M)             Line SRAM read data (218 ps typical), 16-to-1 handle extract, response written into its slot
6      Slice egress (E)       Response sent to the top, through the top's response queue and the response crossbar into the client's output register
7      Response               Client's output register, taken at the edge that ends the cycle
====== ====================== ======================================================

An uncontended pop or push is answered 7 cycles after its handshake, and at
most 9 are allowed (interface section 3.2). A push needs no line read, but
its response is written into its slot at the same edge as a pop's, at the end
of the memory cycle, so both leave the slice in cycle 6. The issue logic
works from the head of the slice's input queue in the cycle after the slice
takes the operation, so it adds no cycle of its own. It registers the decoded
pool select, so that the header loop starts from a one-hot select rather than
from a 6-bit decode (section 13.2). The same cycle chooses the side operation
of the next header cycle and decides refills and spills (sections 4.4 and
4.5). The two cycles below the limit may be spent only on register stages in
wires that placement shows to be too long, never on logic. Line SRAM reads
and writes take place at the edge that ends the header cycle.

The header stage is a loop of one cycle by architecture. Its read mux has one
input per pool, its result fans out to all entries, and an operation on a pool
can follow one on the same pool in the next cycle without a stall. At most one
pop and one push enter the header stage in a cycle, each from its lane's
ingress queue or replay queue.

4.2 Header entry
----------------

A header entry holds the fields below, 75 bits in flops.

================ ===== ==========================================================
Field            Bits  Use
================ ===== ==========================================================
state            3     Line state (section 3.5)
count            4     Handles in the line, 0 to 15
generation       28    Section 3.4
head             8     First row of the backing chain
depth            9     Rows in the backing chain
quota            8     Largest depth allowed, from the descriptor
refill_mark      12    DMA refill below this total, from the descriptor
enable           1     Pool enabled
refill_pending   1     DMA refill request outstanding
need             1     An operation is parked for the line, so an acquire is wanted
================ ===== ==========================================================

The backing chains are linked through a link table of 256 entries of 8 bits,
and the rows in no chain form the free list. Both are in flops. The refill and
spill in flight are not kept in the entries. The slice has one refill register
and one spill register, which hold the pool of the row that they carry
(section 4.4).

4.3 Pops and pushes
-------------------

A pop or push in the header stage is resolved by the first of these rules that
applies. The status codes are given in interface section 1.

1. A push carries handle 0 and ``rcy_last``. It stores nothing and is
   answered OK, whatever the state of the pool, without waiting for the line
   (section 5).
2. A push carries handle 0 without ``rcy_last``. The answer is INVALID,
   whatever the state of the pool.
3. The pool is disabled or not implemented. The answer is DISABLED.
4. The line is not held (I, ACQ, SNP or WB). The operation is parked
   (section 4.6).
5. A pop and a push are on the same pool. They are joined. The pop returns the
   pushed handle, both are answered OK, and count, generation and line are
   unchanged, with no SRAM access.
6. A pop finds a count above 0. It returns word count-1 and lowers the count
   by one, unless it is joined with a refill (section 4.4). At count 0 it
   waits for a refill in the replay queue if the chain holds a row or a refill
   of the pool is in flight, and is otherwise answered EMPTY.
7. A push finds a count below 15. It writes word count and raises the count by
   one, unless it is joined with a refill or a spill (section 4.4). At count
   15 it is stored only when it is joined with a spill of its pool. Otherwise
   it is answered FULL if the depth has reached the quota or the free list is
   empty, and waits for a spill in the replay queue if the chain could take a
   row (section 4.6).

4.4 Refill and spill
--------------------

The backing stack of a slice holds 256 rows of eight handles, each row one
64-bit word in each of the four backing SRAMs, 2,048 handles in all. Each
pool chains its rows, newest first. A refill moves the head row of a pool into
its line, and a spill moves eight handles into a new head row. Both are
decided in the issue stage from two fixed marks on the count, the low mark 3
and the high mark 13. The decision reads the header as it stands at the start
of the cycle, before the operations in the header stage in that cycle take
effect, so that it stays out of the header loop (section 13.2). Any pool that
meets the conditions below is a candidate, with or without an operation of
its own, and the candidate with the lowest local index is taken first.

A refill of a pool is decided when the pool is enabled and holds its line, its
count is 3 or less, its chain holds a row, no snoop of the pool is waiting,
and no snoop or writeback read of the pool is in the header stage. The slice
has one refill register, so no refill is decided while another refill of the
slice is in flight. No refill is decided
in the cycle of the third beat of a fill either, so that a refill write never
meets a fill write. A spill of a pool is decided when the pool is enabled and
holds its line, its count is 13 or more, its depth is below the quota, the
free list holds a row, no snoop or writeback of the pool is in the header
stage and no refill of the pool is in flight. The slice has one spill
register, so no spill is decided while another spill of the slice is in
flight. A spill also takes the side slot of the next header cycle (section
4.5), so it is not decided in a cycle with a refill write, a fill, a snoop
request or a writeback request. At most one refill or spill is decided in a
cycle, a refill first.

The table below gives what happens at the edge that ends each cycle, where D
and S are the deciding cycles and c is the count at the start of cycle D+2.

======== ================================================== ==================================================
Cycle    Refill                                             Spill
======== ================================================== ==================================================
D, S     Head row read from the backing SRAMs               New head row taken from the free list
D+1, S+1 Row loaded into the refill register, head and      Header cycle of the spill. Count lowered by eight,
         depth updated, row returned to the free list       top eight words read, head and depth updated
D+2, S+2 Header cycle of the refill. Row written into       Row loaded into the spill register
         words c to c+7 and count raised by eight
S+3                                                         Row written into the backing SRAMs unless a refill read takes the edge, otherwise at the next edge
======== ================================================== ==================================================

A refill is in flight during D+1 and D+2. A spill is in flight from S+1 until
its row has been written into the backing SRAMs or taken by a refill.

Pops and pushes on the pool go on during a refill. In cycle D+2 the refill
write is joined with the operation on its pool. An unjoined pop takes the
row's top handle, the other seven go to words c to c+6 and the count becomes
c+7. An unjoined push goes to word c+8 in the same masked write, and the count
becomes c+9. Otherwise the count becomes c+8.

A push on the pool in cycle S+1 is joined with the spill. The row is then the
top seven stored words and the pushed handle, the push's own write is
suppressed, and the count after the cycle is the count before it less seven.
No pop meets a spill in the header stage, because the pop lane holds its next
operation in every cycle in which a spill is ready to be decided (section
4.5).

A pop that finds the line empty while the chain holds a row, or while a refill
of the pool is in flight, is parked in the replay queue to wait for the refill
(section 4.6). It replays until it finds a handle, or until it meets the
refill write and is joined with it.

A spill leaves at least 4 handles in the line, because a pop in the header
stage in cycle S can lower the count once more after the decision. A refill
leaves at most 12 when no other operation meets the pool, the row and a push
joined with its write included. A pool that has just refilled or spilled is
therefore never a candidate for the opposite move, and a pool at rest moves
at most one row after its last operation.

Pops can still bring a pool to the low mark before the row that it has just
spilled is written into the backing SRAMs. The refill that follows then takes
its head row, the row just spilled, from the spill register at the edge that
ends D+1, and the spill register is free from that edge. The backing write
made at the same edge is not used, because the refill returns the row to the
free list.

The marks follow from the four conditions below, for a low mark L and a high
mark H.

- A refill must fit in the line. The count is at most L at the start of D,
  pushes in D and D+1 raise it to at most L+2, and the row and a push merged
  into its write then fill the line up to word L+10, which must be at most
  word 14. L may therefore be 4 at most.
- A pool that has just moved a row must not be a candidate for the opposite
  move. With no other operation on the pool, a refill leaves at most L+9
  handles, counting a push joined with its write, and a spill leaves at least
  H-9, counting the one pop that can meet the header in its deciding cycle.
  H must therefore be at least L+10, the low mark plus the row plus two.
- A pop stream should not find the line empty while its refill is on the
  way. The count is L at the start of D, and the pops of D and D+1 leave L-2
  when the row arrives. At L = 3 the one spare handle covers one cycle by
  which another refill of the slice can delay the decision. A pop that finds
  the line empty all the same waits in the replay queue.
- A push stream should not find the line full while a spill is possible. The
  spill is decided in the cycle after the push that reaches H, and its header
  cycle follows one cycle later, joined with the push of that cycle. At
  H = 13 the free words 13 and 14 take the push of the deciding cycle and the
  push of one more cycle by which a refill write, a fill, a snoop, a
  writeback or another spill of the slice can delay the decision. A push that
  finds the line full all the same waits in the replay queue (section 4.3).

The marks 3 and 13 meet all four conditions and leave each stream one cycle
of delay. Marks of 2 and 12 would leave a pop stream none, and marks of 4 and
14 a push stream none. A single pop stream keeps the count between 1 and 8,
with one refill every eight pops, and a single push stream keeps it between 7
and 14, with one spill every eight pushes, so that neither stream starts the
other operation. Each stream still completes one operation a cycle (section
4.8), and the marks leave the latency of section 4.1 unchanged. A line given
up to a snoop during either stream leaves the host at least one free word.

4.5 Memory ports
----------------

Each line SRAM has one read port and one write port, and each backing SRAM has
one port. Besides the pop and the push of the lanes, the header stage serves
at most one side operation on the line SRAMs in a cycle. The side operations
are listed below, highest priority first.

======================== ========== ==============================================
Side operation           Line port  Waits for
======================== ========== ==============================================
Refill write             Write      Never, it is written two cycles after its decision
Fill write               Write      Never, because no refill is decided where the two would meet
Snoop read               Read       A cycle with neither of the above
Writeback read           Read       A cycle with none of the above, no snoop held, no refill of the pool in flight and no configuration write to a candidate at the edge that begins the cycle (section 3.7)
Spill                    Read       A cycle with none of the above, else it is not decided
======================== ========== ==============================================

The side operation of each header cycle is chosen in the issue cycle before
it, and the lanes give way to it there. A spill is ready when some pool meets
the conditions of section 4.4 for a spill, apart from the side slot and a
refill decided in the same cycle. The pop lane holds its next operation in a
cycle in which a snoop or writeback read of another pool is chosen, and in
every cycle in which a spill is ready, whatever its pool and whether or not
the spill gets the side slot. The push lane holds its next operation in a
cycle in which a refill or fill write of another pool is chosen. A held
operation waits in its lane without changing the header, for as many cycles
in a row as these conditions last. A pop or push on the pool of a snoop,
writeback or fill in the same header cycle is parked (section 4.6), the
operation on the refilled pool is joined with the refill write, and a push on
the spilled pool is joined with the spill. On the backing SRAMs a refill read
goes ahead of a spill write.

The line SRAMs are addressed by local pool index, and these rules do not read
and write the line of one pool at the same edge. A word written at one edge is
therefore read back at the next with its new value, and a read and a write of
one word do not meet at an edge.

4.6 Parking, replay and snoops
------------------------------

Each lane has a replay queue of four entries. An operation whose line is not
held is parked in the queue of its lane and marks its pool as needing the
line, and a marked pool in I raises the acquire (section 3.6). The mark is
cleared by the acquire, by the fill of the pool and by a configuration write
that disables the pool, because disabling answers every parked operation
DISABLED. An operation parked at the edge of that write is answered DISABLED
when it replays. A pool enabled again therefore raises no acquire until an
operation parks on it. A pop that waits for a refill and a push that waits for
room at count 15 are parked in the same way, marked as waiting. A replayed operation that still cannot
complete is parked again in its own entry. A lane takes a new operation from
its ingress queue only while at least two entries of its replay queue are
free, one for the operation in the header stage and one for the new one, which
back-pressures the crossbar.

An entry can replay from the second cycle after its pool's fill is written or
its pool is disabled, and an entry that waits for a refill or for room can
replay while its pool holds its line. Entries that can replay go ahead of new
operations of their lane, one in a cycle and the lowest-numbered entry first.
Entries therefore do not always replay in the order in which they were
parked, and a new operation on a pool that reaches the header stage in the two
cycles after the pool's fill write completes before the operations parked for
that fill.

A snoop of a held pool waits until no operation parked for its line is left in
the queues, no refill of the pool is in flight and the slice is sending no
other line. It then takes the side slot of the next header cycle (section 4.5).
In that header cycle the line is read at one edge and the pool moves to SNP,
and operations on the pool in that cycle and later are parked. The answer
follows on ``snp_rsp``, then the four beats of the snoop image in consecutive
cycles, and the pool moves to I after the last beat. A parked operation then
raises a new acquire. A snoop does not wait for operations parked to wait for a
refill or for room, which are parked again for the line when they replay. A
spill of the pool decided before the snoop's header cycle has already read the
line, so the snoop does not wait for its row to reach the backing stack.

A snoop of a pool in ACQ whose fill beats have begun to reach the slice waits
for the fill write, and is then served as a snoop of a held pool. The
operations parked for the fill can replay only from the second cycle after
the fill write, so the slice's own ports allow two orders.

- A snoop that the slice takes during the fill, or up to two cycles after its
  last beat, is requested in the cycle after the fill write, before those
  operations can replay, and is served first. The operations then find the
  pool in SNP and are parked again for the line. They raise a new acquire
  and complete after the next fill.
- A snoop that the slice takes later waits for the operations parked for the
  fill, as for any held pool, and is served after them.

The top sends CompAck after the fourth fill beat. The home node sends no
snoop of the line between CompData and CompAck, and a snoop that the top
holds once CompData has arrived waits until CompAck has been sent, so the top
forwards a snoop of the line to the slice only after CompAck. Such a snoop
reaches the slice later than the window above, and at the top the parked
operations therefore complete before the snoop is answered. The slice still
treats a fill that it has begun to receive as held, because the home node
may snoop the line as soon as it has CompAck.

4.7 Response queues and credits
-------------------------------

Each lane of a slice has a response queue, and a response leaves it only with
a credit from the top. Responses of one lane leave the slice in the order in
which their operations leave the header stage, so a parked operation is
answered after operations that were accepted after it (interface section
3.1). A lane takes a new operation only while its queue can hold a response
for every operation past ingress, so that no operation past ingress waits for
a response slot and the pipeline does not stall on responses.

4.8 Throughput figures
----------------------

The sustained workload measures the figures below, each the smallest over the
four slices, over at least 1,000 cycles in which every slice is offered work
every cycle. The latency run measures the longest uncontended pop.

============================== ============================================== =======
Figure                         Traffic                                        Goal
============================== ============================================== =======
``slice_ops_per_cycle``        One pop and one push offered each cycle on     >= 2.0
                               one pool, completed pops and pushes counted
``slice_pops_per_cycle``       Pops from a pool deeper than its line, so      >= 1.0
                               that refills run
``slice_pushes_per_cycle``     Pushes into one pool, so that spills run       >= 1.0
``pop_latency_cycles``         Longest uncontended pop, handshake to          <= 9
                               response
============================== ============================================== =======

5. DMA refill
=============

The total of a pool is the count of its line plus eight times its depth. An
enabled pool with a refill mark above 0, no request outstanding and a total
below its mark raises a DMA refill request. The slice looks at its pools in
turn (section 5.1), sends raised requests to the top one at a time and sets
``refill_pending`` in the header entry when the top takes a request. The top
adds the descriptor's ``refill_source`` and ``refill_count`` and drives them
on ``dma_req``, round-robin over the slices.

5.1 Refill evaluation
---------------------

The slice looks at one pool for a DMA refill in each cycle in which the slow
port of its header is free, which is every cycle without a line read in the
memory stage, a configuration read or a raised request waiting for the top.
The pools are taken in turn by local index, 0 after 47. The fields of the
pool are read as the header stands at the start of that cycle (the read
cycle) and compared with the mark in the next. A request is raised at the
edge that ends the compare. The read made in the cycle of that compare is
lost behind the raised request, so the scan pointer stays on its pool in that
cycle and reads it again once the top has taken the request.

The read cycle also samples the line state of the pool and whether the
refill register carries a row of the pool. The count that enters the total is
chosen as the table below gives.

========================================================== ============
Pool in the read cycle                                     Count used
========================================================== ============
UC or UD (codes 2 and 3), with no refill of it in flight   Header count
I, ACQ, SNP or WB (codes 0, 1, 4 and 5)                    15
Refill of the pool in flight (D+1 and D+2, section 4.4)    15
========================================================== ============

The total is the count used plus eight times the depth. Because 15 is the
most that a line holds, the total is never below the handles that the line
and the chain hold, and a request is raised only when the pool is below its
mark. The header count of a line that is not held is the one at which the
slice last held it, and host frees made since are missing from it (section
3.2). SNP counts as not held here, although section 3.5 lists its line as
held, because the line is then on its way to the home node. A refill lowers
the depth at the edge that ends D+1 and raises the count at the edge that ends
D+2, so the header total read in D+2 lacks the row. A read in D+1 would be
correct as it stands, but takes 15 as well. A spill changes the count and the
depth at the same edge and needs no correction.

A pool whose line is not held is therefore requested for only while
8 x depth + 15 is below its mark. Every chain is empty after reset, so a pool
enabled with a mark of 16 or more is stocked before any traffic. A pool with
a lower mark raises its first request only after a pop or push on it has
acquired its line, so its first pops can be answered EMPTY.

5.2 Outstanding requests
------------------------

The DMA engine returns handles on the recycle port and ends each request with
a transfer that has ``rcy_last`` high, which may carry handle 0. A request
can still wait in the top for ``dma_req_ready`` after ``refill_pending`` has
been set, so the top keeps one bit for each pool, 192 registers in all, of
the requests that ``dma_req`` has taken. The bit is set at the edge at which
``dma_req`` takes the pool's request and cleared when the recycle port takes
an ``rcy_last`` transfer of the pool.

An ``rcy_last`` transfer of a pool whose bit is set goes to the slice as it
is. It clears ``refill_pending`` in its header cycle, whatever its status, and
if the total is still below the mark a new request is raised. A transfer of a
pool whose bit is clear ends nothing, including one taken at the edge at which
``dma_req`` takes the request. If it carries a handle, the top passes it on
without its ``rcy_last`` and the handle is pushed like any other. If it
carries handle 0, the top sends it to local index 63 of the pool's slice,
which is not implemented and answers it OK (section 4.3, rule 1).

A disabled pool raises no request. A request that is outstanding when its
pool is disabled stays outstanding until its ``rcy_last`` transfer, and its
handles are answered DISABLED.

Handles of a refill that wait in a replay queue, for instance behind a snoop
of their line, are in neither the count nor the depth. The ``rcy_last``
transfer can overtake them, with handle 0 because it is answered without the
line (section 4.3, rule 1), and with a handle because entries replay
lowest-numbered first (section 4.6). The evaluation that follows can then
raise one request more than the pool needs, and no more than one, because a
pool has at most one request outstanding. The overtaken handles are counted
once they have replayed into the held line.

5.3 Where requests meet
-----------------------

The outcome of requests that meet is given below.

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
Read cycle in the header cycle of ``rcy_last``      The read sees ``refill_pending`` still set and raises nothing.
                                                    The next read of the pool follows section 5.1
Read cycle in the cycle of the fill write           The read sees ACQ and uses 15. The next read sees UC or UD
                                                    and the packed count
Read cycle in D+1 or D+2 of a refill                The read uses 15, in D+2 with the depth already lowered, so
                                                    the total is not below the handles of the pool
Refill in flight and a host free                    They do not meet. A snoop waits for the refill (section 4.6),
                                                    so a host frees into the line only after the row is counted
Host free while the line is not held                Missing from the header count, which is taken as 15 until the
                                                    next fill counts the free (section 3.3)
Parked refill handles and their ``rcy_last``        The ``rcy_last`` can clear ``refill_pending`` before the
                                                    handles are stored. At most one request more than needed follows
``rcy_last`` while the request waits at ``dma_req`` The transfer ends nothing (section 5.2), and the request is
                                                    outstanding once ``dma_req`` takes it
=================================================== ==============================================================

6. Configuration
================

The decoder executes one command packet at a time and answers it before it
executes the next (interface section 6). Its input register can take up to two
words of the following packets meanwhile. ``ID``, ``CTRL``, ``STATUS`` and
``WINDOW`` are registers of the top. A ``DESC`` write is written into the
descriptor table and sent to the slice of the pool as a configuration write of
enable, refill mark and quota, and it is answered after the slice has answered.
A ``DESC`` read comes from the descriptor table, and a ``POOLSTAT`` read is a
configuration read of the header entry.

A configuration write sets the enable, refill mark and quota of the header
entry at one edge, and a read takes the entry through the header's status
port in a cycle in which the snoop responder does not use it. Neither stalls
the lanes. A write applies to all operations that reach the header after it,
which include all requests accepted after its response. Enabling a pool
leaves its line state unchanged. Disabling a pool answers later and parked
operations DISABLED and clears its need for the line (section 4.6), and a pool
that holds its line offers its writeback (section 3.7). A pool disabled while
it waits for its fill offers the writeback after the fill. A pool enabled
again before its writeback read is requested keeps the line (section 3.7). A quota below the
depth stops spills until the depth falls below it and moves no row.

The descriptor table is not reset. After a reset each pool is disabled in its
header whatever its descriptor holds, and a descriptor must be written again to
enable its pool.

In A0 and B0 a ``DESC`` write ignores bits 63:49 of its data word, which
read as 0, and is answered with status 0. C0 refuses a write with any of them
set (section 16.9).

7. Memories
===========

The 50 SRAMs are macros of the kit, each behind its own wrapper in
rtl/common, as listed below.

=============== ================== ===== === ============ ==============================================
Wrapper         Macro              Slice Top Size (um)    Use
=============== ================== ===== === ============ ==============================================
bpa_ram_line    fakeregfile_64x64  8         8.36 x 28.0  Line data, one 64-bit column of 48 lines, words 48 to 63 unused
bpa_ram_backing fakeram_256x64     4         16.72 x 42.0 Backing stack, one 64-bit column of 256 rows
bpa_ram_stage   fakeram7_64x256          1   33.25 x 46.8 Staging buffer, 32 lines of two 256-bit words
bpa_ram_desc    fakeram_256x64           1   16.72 x 42.0 Descriptor table, one word per pool identifier
=============== ================== ===== === ============ ==============================================

The macros take 4,682 um² in each slice and 2,258 um² at the top. The line
SRAMs have one read port and one write port with a bit mask, and the other
macros have a single port that reads or writes at each enabled edge.

The simulation models in sim/macros are the project's own, written from the
pins of the Liberty files, because the models shipped with the kit for the
regfile and for the 64x256 macro do not match their LEF. Each model holds its
output between reads, and the regfile model returns unknown data for a read of
a word written at the same edge.

The kit gives the macros timing views at the typical corner only. Figures that
depend on them, such as the line read of 218 ps, are estimates, and the timing
budgets add 10% to them for the missing slow view. The same 10% is added to
the setup and hold times at the macros' inputs, 50 ps in the views.

8. Clocks and modes
===================

The functional clock ``clk`` has a period of 1.30 ns in A0, 1.25 ns in B0
and 1.111 ns in C0 (section 16), and the test clock ``scan_clk`` has a period
of 10 ns. A ``bpa_clock_mux`` at the top selects ``scan_clk`` when
``test_mode`` is 1. Its output clocks all registers of the top and the single
clock port ``clk`` of each slice.
``test_mode`` is static in each mode. The mux does not switch while registers
are clocked, and no path crosses between the two clocks. The only
asynchronous input is ``rst_n`` (section 9).

Clock gates are the kit's integrated clock gates behind ``bpa_clock_gate``.
Their test enable is ``scan_en``, which opens all gates during shift, and
each functional enable includes the asserted reset, so that a gated register
takes its reset value.

The three modes below are the only ones. The constraints and the sign-off
limits use their names, which must not change.

========= ============= =========== ======================== ==============
Mode      ``test_mode`` ``scan_en`` Clock at the registers   Period (ns)
========= ============= =========== ======================== ==============
func      0             0           ``clk``                  1.30, 1.25, 1.111
shift     1             1           ``scan_clk``             10
capture   1             0           ``scan_clk``             10
========= ============= =========== ======================== ==============

The tester lowers ``scan_en`` after the last shift edge and raises it after
the capture edge, within its port budget. The capture constraints therefore
take ``scan_en`` from the tester rather than holding it at 0, so that both
changes are timed into every scan flop and clock gate.

9. Resets
=========

9.1 What a reset does
---------------------

The block has one reset, ``rst_n``, for its one functional clock domain.
``scan_clk`` clocks registers only in test mode and has no reset of its own.
``rst_n`` enters through ``bpa_reset_sync``, whose output asserts at once and
deasserts after two ``clk`` edges, and the top registers the synchronized
reset once in front of each slice. The logic uses synchronous reset, because
the kit's scan flops have no asynchronous reset. ``rst_n`` must therefore be
held low for at least 4 ``clk`` edges, of which two clear the top and the
slices and two are margin.

All readies, valid outputs and credit returns are gated by the asserted
reset, so that no port takes or gives a transfer while the logic behind it is
in reset, the first edge of reset included. A reset clears all
registers. The SRAMs keep their contents, which mean nothing after a reset
except the descriptors (section 6). The state after a reset is given in
interface section 4.

9.2 End of reset
----------------

The synchronizer releases after the second ``clk`` edge following the rise of
``rst_n``, and the top's reset register adds one more edge. The top's logic
therefore leaves reset after the third edge, and the slices, which register
their reset once more, after the fourth. The first transfer at any port is at
the fifth edge, within the limit of interface section 4. A request presented in
the first cycle after the top's reset ends is accepted at the first edge at
which its ready is high. It reaches slice ingress two cycles later (section
4.1), when the slice is out of reset, and is served like any other request. The
CHI link stays in STOP until software sets ``CTRL.link_enable``.

9.3 Quiesced reset
------------------

In normal use software quiesces the block before a reset, by the steps of
interface section 4. Once ``STATUS.idle`` is 1 and both link directions are in
STOP, all lines are in the home node's memory and no transaction or credit is
outstanding. The reset then loses only the handles in the backing chains and
the record of outstanding DMA requests. Software that must keep the backing
handles drains the pools first. Recycle transfers that arrive after the reset
are answered DISABLED, and a transfer with ``rcy_last`` and handle 0 is
answered OK. The DMA engine therefore need not be reset with the block.

9.4 Raw reset
-------------

A reset without quiesce discards all state at once. Readies, valid outputs and
credit returns fall with ``rst_n``, both CHI link directions drop to STOP, and
requests and transactions in flight are lost without a response. Lines that
the slices held are lost with their handles, and the home node's copy of them
may be stale, so the home node must be reset together with the block. A reset
of the home node alone while the link is in RUN is not supported. The client,
recycle, DMA and configuration ports need no partner reset, but a client must
not expect responses to requests accepted before the reset.

9.5 Test mode
-------------

With ``test_mode`` 1 the synchronizer is bypassed, and ``rst_n`` drives the
reset of the top directly and that of the slices through their registered
copies. In shift and capture it acts as a synchronous input like any other.

10. Scan
========

All flops except the two of the reset synchronizer are replaced by scan flops
after the floorplan, and the chains are stitched by location after the first
global placement. Each slice has eight chains and the top four of its own, 36
in all, brought out as ``scan_in[35:0]`` and ``scan_out[35:0]``. Slice
``u_slice<k>`` carries chains 8k to 8k+7 on its own ``scan_in[7:0]`` and
``scan_out[7:0]``, and the top's chains are 32 to 35. The chains of one level
are balanced in length. Shift runs on ``scan_clk`` with ``scan_en`` 1, and a
simulation shifts a pattern through each chain.

11. Floorplan
=============

11.1 Outline
------------

The outline is an L. Its bounding box is 2:1 (W = 2H), and the DMA engine
takes its northeast quarter. The die is drawn as a polygon. The slices are
identical rectangles of w by h. The south row holds ``u_slice0`` (N) at the
west end, then ``u_slice1`` (FN) and ``u_slice2`` (FN), with plain channels of
width c (at most 12 um) between them, so that 3w + 2c = W. ``u_slice3`` (N)
sits above ``u_slice0`` across a plain channel of c.

A band of height b runs above the south row from x = w to the east edge, under
the top region and the notch, which makes H = 2h + 2b. A strip of height 2b - c
remains along the north edge above ``u_slice3``. The top region is the rest of
the north row, between ``u_slice3`` and the notch, and its southeast corner is
the inner corner of the L. The band and the strip are top area, not channels
between slices.

11.2 Sizes
----------

The first estimate gives a slice of 16,100 um² for 26,000 cells and its
4,682 um² of macros, with the cells at 53% of the area that the macros leave.
With b = 24 um and c = 12 um, the relations W = 2H, H = 2h + 2b and
3w + 2c = W give 3w = 4h + 4b - 2c, and with wh = 16,100 um² they give the
sizes below.

========================= ================ ============
Size                      Relation         Estimate (um)
========================= ================ ============
Slice height              h                101.3
Slice width               w                159.0
Channel between slices    c                12
Band height               b                24
North strip height        2b - c           36
Bounding box height       H = 2h + 2b      250.5
Bounding box width        W = 3w + 2c      501.0
Notch                     W/2 by H/2       250.5 by 125.3
Top region                W/2 - w by H/2   91.5 by 125.3
========================= ================ ============

These are estimates. They are redone from the first synthesis and moved onto
the placement grid in "Paulownia-BPA floorplan", section 2.

The outline was frozen with the RTL at revision A0. The frozen sizes are
given below. The slice is sized so that its routed cells, clock tree and hold
buffers included, fill 53% of the area that its macros leave.

========================= ===================== ==========================
Size                      Frozen value          Note
========================= ===================== ==========================
Die bounding box          517.320 x 258.660 um  L of 100,357 um²
Slice                     164.808 x 103.680 um  17,087 um², 4,682 um² macros
Channel between slices    11.448 um             11.424 um under ``u_slice3``
Band height               25.650 um
North strip height        39.876 um
Slice utilization         53.1% routed          49.2% placed
========================= ===================== ==========================

The first estimate of the cell counts was low at both levels. The measured
counts of the release RTL are given below, where a cell is any standard cell
other than a tap or fill cell. The RTL changes after the freeze (section 18)
added 46 cells to the synthesized slice.

========================= ============ ============ ============
Level                     Estimate     Synthesis    Routed
========================= ============ ============ ============
Slice, 48 pools           26,000       32,041       40,752
Top, own cells            16,000       25,585       42,807
========================= ============ ============ ============

The slice holds 9,110 flops at synthesis. The 48 header entries of 75 bits
take 3,600 of them and the link table of 256 entries of 8 bits takes 2,048.
The other cells are 22,513 gates and 418 clock gates. The table below gives
the cells added after synthesis at each level, by kind, as ``make
cell-kinds`` counts them on the routed databases. At the slice, repair takes
out 1,569 synthesized cells, and at the top 449.

========================= ============ ============
Kind                      Slice        Top
========================= ============ ============
Hold buffers              4,073        9,640
Repair buffers            2,685        5,771
Gates rebuilt by repair   1,551        667
Clock tree buffers        1,396        453
Port buffers              511          1,128
Tie cells                 64           9
========================= ============ ============

The top's own logic holds 7,722 flops at synthesis. The response registers
of the slices take 1,912 of them, the CHI node and its transaction slots
2,625 and the staging buffer's beats 512. Of the top's hold buffers,
6,239 delay the inputs of the CHI node's and the crossbar's registers, whose
clock arrives about 50 ps after the reference latency of the port budgets at
the fast corner. A hold repair limited to the ends that miss the margin
halved the hold buffers at both levels but left the top 1.8 ps of hold slack
in the flow, and was not taken (runs/hold_repair.rst).

11.3 Inside a slice
-------------------

The line SRAMs form two groups of four, one on each side of the header file
and the CAS unit, so that each 512-bit read crosses at most half the slice. A
group is two facing pairs stacked two high (56 um), whose pins meet in a
shared channel that opens toward the logic. The backing SRAMs stand two high
(84 um) behind the line groups, on the edges away from the pin corner. Hold
buffers on the 1,432 SRAM inputs (142 for each line SRAM and 74 for each
backing SRAM) and the growth of the cells from scan to routing are counted
within the 53%.

11.4 Pins and routing
---------------------

The slice's 514 pins sit near the northeast corner of its own frame, about 70%
on the north edge and 30% on the east edge, on M4 and M5. With the
orientations above, ``u_slice1`` and ``u_slice2`` face the band, ``u_slice3``
faces the top region and the north strip, and ``u_slice0`` reaches the top
through its two channels.

Over a slice the top routes only vertically, on M7, because the slice owns M1
to M6 and M8 and M9 carry power. Horizontal top wiring runs in the channels,
the band and the strip. The CHI pins are spread over at least 150 um of the
south edge below ``u_slice1``, the CHI port registers sit in the band above
them, and the wires between them cross the slice on M7. The band also carries
the interface of ``u_slice2``. The port registers of the configuration decoder
sit in the north strip near the west edge, and the descriptor table in the top
region. The other ports lie on the edges given in interface section 2.

Each channel, the band and the strip are held to 70% of their tracks, counted
at the first floorplan, and b is set from that count.

12. Power grid and IR drop
==========================

The slice grid has rails on M1 and M2 and straps on M5 and M6, with its supply
pins on M6. The top grid adds M7 straps at a fixed pitch over the slices,
which land on the slice's M6 pins, and M8 and M9 straps over the whole die.
The top is fed on M9 over the footprint of each bump pad, with bumps at a
50 um pitch for each rail.

The static IR drop is limited to 3% per rail, counting 3 mW for each SRAM
macro. Each level is checked on its own with the other taken as ideal, and the
drops add, because the current of a slice cell flows first through the top
grid from the bumps to the slice's pins and then through the slice grid to the
cell. The limit is therefore shared out as 0.8% within a slice, from its pins
to its cells, and 2.2% at the top, from the bumps to the slice pins. The
slice's own check feeds it only at the points where the top's M7 straps land,
so that it sees the feed it has in the die. The top takes the larger share
because it carries the current of all four slices across the die.

The 12 macros of a slice alone draw 36 mW over 16,100 um², which is
2.24 W/mm², and the M8 and M9 straps over the slices were first sized for
2.5 W/mm². The routed slice draws 85 mW in the sustained workload, about
5 W/mm², so the top's M8 and M9 straps are 2.0 um wide every 6.0 um, and its
M7 straps stand every 5.4 um so that each slice is fed at twice as many
points.

13. Timing
==========

13.1 Budgets
------------

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF, with
extracted parasitics and 5% OCV. The setup uncertainty is 39 ps in both
revisions, 3% of the A0 period and the least that the limits allow at B0,
and the hold uncertainty is 8 ps. A port path
has the period less the external delay and the setup uncertainty for its
clock-to-output, wire and setup inside the block. For the CHI port this is
1.300 - 0.680 - 0.039 = 0.581 ns at A0 and 1.250 - 0.680 - 0.039 = 0.531 ns at
B0. The table gives all ports.

============================ ============= ======= =======
Ports                        External (ns) A0 (ns) B0 (ns)
============================ ============= ======= =======
``chi_``                     0.680         0.581   0.531
``rxq_``, ``rcy_``, ``dma_`` 0.500         0.761   0.711
``cfg_``                     0.625         0.636   0.586
============================ ============= ======= =======

13.2 Risks
----------

- The header loop has 1.261 ns at A0 and 1.211 ns at B0. It is placed as one
  compact group between the two line SRAM groups, its read mux is a balanced
  tree, and its write enables are decoded from registered pool numbers where
  the protocol allows. The side operation of a header cycle and the refill
  and spill decisions (sections 4.4 and 4.5) are made in the issue cycle
  before it, from the header as it stands at the start of that cycle, so that
  they stay out of the loop.
- The line read arrives 218 ps after the edge at typical, 240 ps with the
  10% added. The handle extract and the snoop responder's capture therefore
  sit between the two groups.
- The CHI wires cross a slice unbuffered on M7, about 101 um, inside the port
  budget of 0.581 ns at A0 and 0.531 ns at B0.
- The pop has no slack beyond its two spare register stages. A long path is
  fixed in the RTL by logic and placement, not by a new stage.

13.3 Exceptions
---------------

Constraints are written for each level and mode and contain no blanket false
path. Each timing exception carries its written reason beside it. An
exception on a header path that cannot be sensitized also carries a proof that
no input sensitizes it. One such proof is the SAT-based functional timing
analysis of "Functional Timing Analysis Made Fast and General", section
"Algorithms", which builds the timed characteristic function of the endpoint
and shows with a SAT solver that no input assignment lets the endpoint settle
later than the required time. The analysis takes the registers at the start of
the path as free inputs, so a path that it shows false is false in every
reachable state. The proof records the endpoint, the required time and the
result.

14. The 800 MHz revision
========================

B0 runs ``clk`` at 1.25 ns with the same limits as A0. The RTL, the netlist
function, the floorplan, the macro placement, the power grid and the clock tree
stay frozen. B0 is made by timing ECO rounds, scripts that act on the routed
A0 database of each level and may resize cells, swap threshold voltage, insert
buffers and clone drivers. Over all rounds, the instances added or moved stay
within 4% of each level's instances, and the count is reported for each level
with the resized and swapped instances beside it. Each round is proven
equivalent to the A0 netlist and signed off again with
``signoff/bpa_slice_b0.toml`` and ``signoff/bpa_top_b0.toml``, which carry a
[frozen] table and a 1.25 ns clock entry. The top's rounds time against the
abstract of the B0 slice.

The B0 round also places groups of spare cells on free sites of each level,
for the metal-only fixes of later revisions. A group holds an inverter, a
two-input NAND and NOR, an AOI22 for selection, a buffer and a scan flop on
one tie cell, with every input tied and every output open, so the netlist
function, the clock tree and the scan chains stay those of A0. The groups,
their pitch and their count are derived in the floorplan, section 8.

A0 leaves room for these rounds. Its repair aims at a setup margin of about
50 ps, and its SLVT share is 7.2% in the slice and 0.2% at the top, under the
limit of 32% that holds at each level in both revisions.

15. Revision B1
===============

B1, a metal-only ECO on the B0 layouts of both levels, is no longer
delivered. Its scripts and patches (eco/b1/, eco/b1.mk and flow/b1.mk) stay
in the tree outside the build, and they run at commit 4ea13e7. Section 16
takes its timing, area and power figures of release 1.2 as the starting
point of C0.

16. Revision C0, the 900 MHz grade
==================================

C0 runs ``clk`` at 1.111 ns (900 MHz) in the func mode. Shift and capture
keep ``scan_clk`` at 10 ns. Scaled to 1.111 ns, the slack of B1 in release
1.2 would be about -70 ps in the slice, -75 ps at the top and -97 ps flat,
which is more than a timing ECO can recover. C0 is therefore a new revision
of every layer at both levels, built from synthesis.

16.1 What C0 keeps
------------------

The function of C0 is that of A0, with the refusal of descriptor reserved
bits of section 16.9. The items below are kept from A0 and B0 without
change.

- The outline of both levels, with the frozen sizes of section 11.2.
- The pin edges and stretches of section 11.4, and the port prefixes. The
  places of the slice's pins along their stretches are set again by the
  C0 slice's own pin placement, and the C0 top is built against them.
- The clock names ``clk`` and ``scan_clk``, and the modes func, shift and
  capture (section 8).
- The 48 pools of a slice and the SRAMs of both levels (section 7).
- The scan architecture of section 10, with eight chains in each slice and
  four at the top.
- A pop latency of at most 9 cycles.

The refusal is a patch in eco/c0/ over the RTL and the bench, which make
c0-sources applies to copies. The copies are byte for byte the sources of the
signed-off C0 layouts. A path that synthesis and layout cannot close may be
restructured in its logic, as long as every register is kept, as a further
patch that is proven equivalent to the C0 RTL with the registers paired. No
such patch has been made.

16.2 Timing budget
------------------

Corners, parasitics and derates are those of section 13.1. The setup
uncertainty stays at the locked 39 ps, which is 3.5% of 1.111 ns and more
than the 33.3 ps that 3% of the period would ask. The hold uncertainty
stays at 8 ps.

The times outside the top's ports are set by where the neighbours stand,
and they are kept from A0. They count from the mean clock arrival at the
port registers, while each register's own clock path is derated by 5%.
At the top's insertion of 550 ps this costs 27.5 ps, so a CHI port path
keeps 1.111 - 0.680 - 0.039 - 0.0275 = 0.3645 ns, taken as 0.365 ns, for
its clock-to-output, wire and setup inside the top. The table below gives
the budgets of all ports at C0.

============================ ============= ============== ==============
Ports                        External (ns) Clock OCV (ns) Inside C0 (ns)
============================ ============= ============== ==============
``chi_``                     0.680         0.0275         0.365
``rxq_``, ``rcy_``, ``dma_`` 0.500         0.0275         0.545
``cfg_``                     0.625         0.0275         0.420
============================ ============= ============== ==============

Hold is repaired at FF, with the margins of A0's flow. The margin is 9 ps
in the slice and 14 ps at the top. It covers the 6 ps by which flat timing
reads hold worse than a level timed alone, and the hold lost between the
global routes, where the flow repairs, and the routed level that sign-off
times, which was 3 ps in the slice and 8 ps at the top at A0. The hold
buffers of the routed levels stay within release 1.1's ceilings, 3,200 at
the top and 2,036 in the slice. Flat timing takes the top's port budgets
from the mean arrival of every register, the slices' among them, which the
top's own timing does not see. A top end that misses hold only there is
given a delay cell by an ECO stage on the routed top database, which
lifts it to 3 ps.

16.3 Slice port budgets
-----------------------

The top registers every slice input and output once on its own side, so
each path between a slice and the top joins one top register and one slice
register. The period less the setup uncertainty is split between the two
sides. The table below gives the split of B1 and of C0.

===================================== ============ ============
Budget                                B1 (ps)      C0 (ps)
===================================== ============ ============
Period less setup uncertainty         1,211        1,072
Outside every slice port              625          555
Inside the slice                      586          517
``rst_n`` outside the slice           250          250
``rst_n`` to a slice output           336          267
===================================== ============ ============

``rst_n`` is the exception to the split. It reaches eleven ready and valid
outputs of the slice with no register between, and comes from the top's
reset register of that slice at the slice's pin corner. Its outside time is
that register's clock-to-output and about 50 um of wire, taken as 250 ps at
any period, which leaves 1,111 - 39 - 250 - 555 = 267 ps for the gates
between ``rst_n`` and an output.

C0 keeps half the period outside every slice port, as B1 did, so each side
keeps its share of B1 and every budget shrinks by the same 11.5% (1,072 of
1,211 ps). The flat paths of B1 show how each side uses its share. The
table below gives the worst setup path of B1's flat timing at SS through
each group of slice ports, with the way its 1,211 ps divide. The top's side
runs from the top's launching clock to the first cell inside the slice, or
from the slice's last cell to the top's capturing register, and holds the
wire across the boundary. The slice's side holds the rest of the data path
with the clock-to-output or the setup time of its register. The clock
column is the launch clock's late arrival less the capture clock's early
arrival, less the common-path pessimism that is removed. The last column
is the slack that the same delays would leave at 1.111 ns.

=========================== ========= ============= ========== ========== ========== ===========
Slice ports                 Direction Top (ps)      Slice (ps) Clock (ps) Slack (ps) At 1.111 ns
=========================== ========= ============= ========== ========== ========== ===========
Pop and push lanes          In        457.8         445.0      77.0       +231.1     +92.1
Response credits            In        517.1         181.1      84.6       +428.2     +289.2
Fills, snoops, acq_ready    In        464.8         447.1      84.6       +214.6     +75.6
``refill_ready``            In        376.2         367.9      79.8       +387.0     +248.0
Configuration               In        487.5         442.5      84.8       +196.2     +57.2
``rst_n`` to a response     Through   180.8 + 628.9 165.0      27.2       +209.1     +70.1
Lane readies                Out       606.9         400.3      15.5       +188.3     +49.3
Responses                   Out       704.5         382.2      16.7       +107.6     -31.4
Line requests and snoops    Out       762.4         184.7      26.4       +237.4     +98.4
Refill requests             Out       453.0         406.3      14.5       +337.2     +198.2
Configuration answers       Out       415.2         391.2      15.6       +389.0     +250.0
=========================== ========= ============= ========== ========== ========== ===========

The slice's side of every B1 path lies within C0's 517 ps, the most being
447.1 ps on the line inputs, so it fits its C0 share with about 70 ps to
spare. On ``rst_n`` the top's side up to the slice pin (180.8 ps) lies
within 250 ps and the slice's side (165.0 ps) within 267 ps. The top's side
of the paths into a slice lies within 555 ps, the most being 517.1 ps on
the credit returns. These paths pay 77 to 85 ps of clock,
because the top's registers are clocked after the slice's ("Paulownia-BPA
floorplan", section 7.1). On the paths out of a slice the top takes more
than its share, up to 762.4 ps on the snoop data, because the top is timed
against the slice's views, which give the slice's outputs earlier than its
budget does. With B1's delays only the responses fall short at 1.111 ns, by
31.4 ps, so C0 must shorten their top side, which runs from the slice pin
through the crossbar's repeaters and return multiplexer.

16.4 Area
---------

The slice's outline is fixed. In B1 its cells fill 52.8% of the area that
the SRAMs leave (6,549 of 12,405 um²). The routed slice must fill 53% of
that area within 2 points (section 11.2), so it may reach 55%, and about
270 um² remain for setup repair, the extra hold buffers and the spare cells
together. Setup is therefore repaired by threshold-voltage swap, which
costs no area, before any cell is sized up or a buffer added. SLVT cells
stay within 32% of each level's cells, against 0.2% in the slice and 0.5%
at the top in B1. Utilization is reported after placement, clock tree and
routing.

16.5 Power and IR drop
----------------------

The SRAMs are counted at 3 mW each at any clock, and the rest of the power
rises with the clock. The slice's 86.9 mW of B1 at 1.25 ns becomes about
36 + 50.9 x 1.125 = 93 mW at 1.111 ns, before any upsizing or SLVT
leakage. Its VSS drop of 0.78% in B1 would then reach about 0.84%, above
the slice's 0.8% of section 12, so the slice grid is derived again for C0
(strap pitch and width on M5 and M6, and the feed points under the top's
M7 straps) in "Paulownia-BPA floorplan", section 9.4. The top's drop rises
from 1.70% to about 1.82% of its 2.2%.

16.6 Clock tree
---------------

On a path between a slice and the top, the tree from the clock mux to the
two registers is common only down to the trunk branch that serves both, and
5% OCV is charged on the rest. Several top registers serve all four slices.
A client's pop-lane register launches into the ingress of every slice, and
its response register takes the egress of every slice, so neither can be
clocked from the branch of one slice.

The plan was therefore a trunk of one common run from the mux to a split as
late as the four slice pins allow, with the top's own tree leaving the
trunk at that same point, and only the registers that serve one slice (its
reset register, credit counters and refill request registers) clocked from
that slice's branch. No gain in clock pessimism is counted in the budget.
The trunk was built and timed, and it is not taken ("Paulownia-BPA
floorplan", section 9.3). It gained 5.9 ps of credit on the boundary paths
but made the clock 42 to 46 ps later, because the tree builder's own tree
already shares its first two levels between the slices and the top's
registers. C0 is built with the builder's tree, so synthesis and repair at
1.111 ns, SLVT cells on the critical cones and placement find the whole
97 ps of the flat paths.

16.7 Spare cells
----------------

C0 places its spare groups during placement at each level, so that later
metal-only fixes remain possible. The groups are those of "Paulownia-BPA
floorplan", section 8.1, and the spare flops stay off the scan chains. A
shorter period shortens the wire that a connection can afford, and a group
count derived from that reach would take more than 2% of the top's cells.
Each level's group count is therefore set by the limit of 2% of its cells
and of its cell area, and the reach that this count gives at 1.111 ns is
derived in "Paulownia-BPA floorplan", section 9.2.

16.8 Sign-off
-------------

C0 is signed off with ``signoff/bpa_slice_c0.toml`` and
``signoff/bpa_top_c0.toml``. They include the locked limits, carry a clock
entry of 1.111 ns and have no [frozen] table, since every layer is new. The
top's C0 takes the C0 slice's views and GDS. Flat timing of the C0 top with
its four C0 slices must be at least 0 for setup and hold in every mode. The
project's checks of utilization, SLVT share, scan shift, four-state reset
and floorplan targets run on C0 as on the other revisions.

16.9 Descriptor reserved bits
-----------------------------

In C0 a ``DESC`` write whose data word has any of bits 63:49 set is refused
as a malformed packet. The decoder checks the bits as it takes the data word,
and when that word carries ``cfg_in_last`` it goes from the data word straight
to the response. Neither the descriptor table nor the slice is written, so the
descriptor word and the enable, refill mark and quota of the pool keep their
values. The response is the header word alone, with ``cfg_out_last`` high. It
repeats the operation (1), the tag and the address of the write, gives status
2 in bits 49:48 and holds 0 in all other bits (interface section 6.1). It does
not wait for the table or the slice, and leaves the decoder earlier than the
answer to an accepted ``DESC`` write.

A data word without ``cfg_in_last`` makes the packet malformed in every
revision, whatever its reserved bits. The check covers every ``DESC``
address, those of local indices 48 to 63 included. ``DESC`` reads, writes
with bits 63:49 clear and the other registers behave as in section 6. A
driver that sets a reserved bit therefore sees status 2 rather than a
descriptor that it did not mean, and writes the descriptor again with the
bits clear.

The refused write meets no other packet in execution, because the decoder
executes the next packet only after the response, although its input
register can take up to two words of the following packets meanwhile.
Traffic to the pool and its refill evaluations go on with the settings that
the pool had before the write.

17. Models
==========

Two models are checked by ``make model`` before the RTL. The message-level
model covers one slice, the home node and two host cores for two lines, with
host frees by compare-and-swap of an empty word, fill packing, and snoops that
meet an outstanding ReadUnique or a pending writeback. The pipeline model
covers the header and memory stages of one slice, cycle by cycle, with its
tables, stalls and bypasses. Section 4 states what the RTL does, and the rules
in which the pipeline model still differs from it are listed in
"Paulownia-BPA models", section 6. Both models check ownership, data, order
and deadlock, and each counterexample becomes a testbench run.

18. Status
==========

The RTL and the outline of revision A0 were frozen at commit b44e211 of the
RTL, with the sizes of section 11.2. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Four
findings were settled after the freeze, each by a directed test, and are
listed as RF-1 to RF-4 in "Paulownia-BPA design review". Two of them changed
the RTL at commit d1fe650, with the outline unchanged. The marks moved from 4
and 12 to 3 and 13, so that a resting pool no longer moves a row out and back
(section 4.4), and a line repacked by its fill is held in UD (section 3.5), as
the message-level model's rule M5 puts it. The other two changed this
specification to match the RTL. A snoop that reaches a slice during a fill is
served before the operations parked for that fill (section 4.6), and an
uncontended pop, like a push, is answered after 7 cycles (section 4.1).

Six defects of the function, found after the freeze, changed the RTL at
commit 383f064 with the outline unchanged: the link deactivation of
section 3.8, the refill evaluation, scan and request record of sections
5.1 and 5.2, the writeback candidate of section 3.7 and the need flag of
section 4.6. Each has a directed test of its own (``make bench-mends``),
which fails on the RTL before that commit.

Five mutants of the sign-off draw survived the bench at the freeze, and each
is listed here with what now settles it. The slice's port gating of
``acq_valid`` (slice.v line 757) cannot be seen at the top, because the
slice's reset is the top's own reset register. The slice bench in
tb/bpa_slice_tb.sv catches it, with the other port gating mutant of the slice
level.

The code of entry 3's ``owned`` (hdr_file.v line 217) differs from the RTL
only for the state codes 6 and 7. The project's bench runs check in every
cycle after reset that every header entry of every slice holds a code from 0
to 5 (tb/bpa_tb_states.sv), so the mutant is equivalent for all that the
bench drives. The check is bound into the design, which the sign-off bench
may not do, so it stands in ``make bench`` alone, and no proof covers other
inputs.

A stuck write enable of backing link 46 (backing_stack.v line 162) does not
only rewrite the value that is already there. It copies the link of the
latest spill of the slice into row 46 at every edge, which breaks the chain
once another spill follows. Rows are taken lowest first, so row 46 is used
only while 47 rows of a slice are in use. Test backing_links chains every
backing row but the last of each slice into one pool and pops it back, so a
stuck enable of any of links 1 to 253 breaks a chain that is read back, and
with link 46 the pops return handles twice. Link 0 ends the chain and is
never followed.

A push in entry 3 that may replay one cycle early (replay_queue.v line 155)
is answered before the entries parked for the same fill. Test replay_timing
holds uncontended pops and pushes to 7 cycles, and the answers of operations
parked for a fill and of new ones around it to the replay rules of section
4.6. The fill write is not seen at the ports, so its edge is taken as the one
that fits the pops' answers, and the pushes are held to it. Which entry a
parked operation takes is left open here, so only the set of answer cycles
of each lane is checked.

A newly parked pop whose waiting mark is not written (replay_queue.v line
127) changes only whether a snoop waits for that pop. At the top the pops
parked for a fill replay before a snoop sent after CompAck reaches the slice,
and no sequence was found that holds them back for longer, so test
snoop_fill_order of the slice bench settles it. A writeback held on the line
request port keeps a snoop of one pool waiting, which holds back that pool's
refill, and the pops that empty the pool wait in replay entries 0 and 1 until
pushes feed them. Two pops then park in the same entries for the line of
another pool, whose fill comes with a snoop taken three or four cycles after
the last beat. The snoop must wait for both pops (section 4.6), and the test
checks that they take the top two handles before the snoop returns the line
with the rest. With the mutant the snoop is served first and the pops are
parked again.

The inverted hit term in the clock gate enable of packed word 13
(acquire.v line 177), a survivor of the top's draw on the release RTL, is now
caught by test refill_spill, which in every slice fills a line of 15 handles
and one of 14 that packing moves down past a free word, and pops every handle.

Release 1.0 is commit 3d56101. Both levels are signed off at A0 and B0 by
its release runs (runs S13, S14, T11 and T12), made by one ``make signoff``
from a fresh clone. Without the extra benches, the mutant check catches 28
of 30 and 18 of 20 in the slice and 29 of 30 and 18 of 20 at the top. The
B0 ECO changed no cell of the slice and added two hold buffers at the top.

Release 1.1 is commit 1d48d09, signed off by its release runs S21, S22,
T20 and T21 with the RTL of release 1.0. It repairs hold only where a
derived margin is missed, drives the clock mux through one port buffer
at each clock pin and times ``scan_en`` in the capture mode (section 8).
The routed hold buffers fell from 9,640 to 2,940 at the top and from 4,073
to 1,791 in the slice.

The first estimates of sections 7, 11, 12 and 13 are replaced by the runs in
runs/, and figures that rest on the typical-only macro views are estimates.
The models of section 17 have been run, and section 4 has been brought into
line with the RTL. The pipeline model does not yet hold all of its rules
(section 17).
