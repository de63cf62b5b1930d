.. ======================================================================
.. interface.rst
.. Ports, transfers and registers of Paulownia-BPA
.. ======================================================================

==============================
Paulownia-BPA interface
==============================

1. Conventions
==============

Paulownia-BPA is the receive buffer pool allocator of a SmartNIC. It holds 192
pools of 32-bit buffer handles, 48 in each of its four slices. This document
gives what is seen at the ports of ``bpa_top`` and of the hardened slice
``bpa_slice``, fully enough to verify the block from its ports. It holds for
revisions A0, B0 and C0 alike, except that only C0 refuses a descriptor with
reserved bits set (section 6.2).

Every port is sampled and driven on the rising edge of ``clk``. A valid/ready
channel transfers one item at an edge where both ``valid`` and ``ready`` are
high. Once a sender raises ``valid`` it holds the item stable and keeps
``valid`` high until the transfer. A ready may depend on the valid of the same
channel. Vectors that carry one field per client are packed with client 0 in
the low bits.

A pool is named by an 8-bit identifier. Bits [7:6] give the slice and bits
[5:0] the local index within it. Local indices 0 to 47 are implemented, and
48 to 63 are not. A pop or push that names a local index of 48 or more is
answered DISABLED, except a transfer with ``rcy_last`` and handle 0, which is
answered OK (section 2.3). A handle of value 0 is reserved and never stored.

The status codes below are used by every response.

====== =========== ================================================================
Code   Name        Meaning
====== =========== ================================================================
0      OK          The pop returned a handle, or the push stored its handle
1      EMPTY/FULL  A pop found no handle, or a push found the pool at its limit
2      DISABLED    The pool is disabled, or its local index is not implemented
3      INVALID     A push of handle 0; nothing is stored
====== =========== ================================================================

2. Top-level ports
==================

2.1 Clocks, reset and test
--------------------------

The ports below sit on the north edge above the top region.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
clk            in    1      Functional clock, 1.30 ns (A0), 1.25 ns (B0) or 1.111 ns (C0)
scan_clk       in    1      Test clock, 10 ns
rst_n          in    1      Reset, active low, asynchronous assertion
test_mode      in    1      Selects ``scan_clk`` and bypasses the reset synchronizer
scan_en        in    1      Scan shift enable
scan_in        in    36     Scan chain inputs, chains 0 to 31 in the slices, 32 to 35 at the top
scan_out       out   36     Scan chain outputs
============== ===== ====== ===============================================

2.2 Receive-queue clients
-------------------------

Each of the four clients has a pop lane, a push lane and a response channel
for each lane. The table gives the width of one client; the port is four times
as wide.

================== ===== ====== ===============================================
Port               Dir   Width  Function
================== ===== ====== ===============================================
rxq_pop_valid      in    1      Pop request
rxq_pop_ready      out   1      Pop request accepted
rxq_pop_pool       in    8      Pool identifier
rxq_pop_tag        in    8      Tag, returned with the response
rxq_push_valid     in    1      Push request
rxq_push_ready     out   1      Push request accepted
rxq_push_pool      in    8      Pool identifier
rxq_push_handle    in    32     Handle to store
rxq_push_tag       in    8      Tag, returned with the response
rxq_poprsp_valid   out   1      Pop response
rxq_poprsp_ready   in    1      Pop response taken
rxq_poprsp_tag     out   8      Tag of the pop
rxq_poprsp_handle  out   32     Handle; 0 unless the status is OK
rxq_poprsp_status  out   2      Status code
rxq_pushrsp_valid  out   1      Push response
rxq_pushrsp_ready  in    1      Push response taken
rxq_pushrsp_tag    out   8      Tag of the push
rxq_pushrsp_status out   2      Status code
================== ===== ====== ===============================================

2.3 Recycle port
----------------

The recycle port carries handles from the software slow path and from the DMA
engine's refills. It behaves as a fifth push lane. A transfer with
``rcy_last`` high ends the outstanding DMA refill request of its pool (section
5). Such a transfer may carry handle 0, which stores nothing and is answered
OK.

================== ===== ====== ===============================================
Port               Dir   Width  Function
================== ===== ====== ===============================================
rcy_valid          in    1      Recycle push
rcy_ready          out   1      Recycle push accepted
rcy_pool           in    8      Pool identifier
rcy_handle         in    32     Handle to store, or 0 with ``rcy_last``
rcy_tag            in    8      Tag, returned with the response
rcy_last           in    1      Last transfer of a refill of this pool
rcy_rsp_valid      out   1      Recycle response
rcy_rsp_ready      in    1      Recycle response taken
rcy_rsp_tag        out   8      Tag of the push
rcy_rsp_status     out   2      Status code
================== ===== ====== ===============================================

2.4 DMA refill request port
---------------------------

================== ===== ====== ===============================================
Port               Dir   Width  Function
================== ===== ====== ===============================================
dma_req_valid      out   1      Refill request
dma_req_ready      in    1      Refill request taken
dma_req_pool       out   8      Pool to refill
dma_req_source     out   16     Refill source from the pool's descriptor
dma_req_count      out   12     Handles wanted, from the pool's descriptor
================== ===== ====== ===============================================

2.5 Configuration stream
------------------------

================== ===== ====== ===============================================
Port               Dir   Width  Function
================== ===== ====== ===============================================
cfg_in_valid       in    1      Command word
cfg_in_ready       out   1      Command word accepted
cfg_in_data        in    64     Command word
cfg_in_last        in    1      Last word of a command packet
cfg_out_valid      out   1      Response word
cfg_out_ready      in    1      Response word taken
cfg_out_data       out   64     Response word
cfg_out_last       out   1      Last word of a response packet
================== ===== ====== ===============================================

2.6 CHI request-node port
-------------------------

The port is a CHI request node with six channels. Each channel has a flit
valid, a flit and a link credit return from its receiver. The flit layouts
are given in section 7.

======================== ===== ====== =========================================
Port                     Dir   Width  Function
======================== ===== ====== =========================================
chi_txreq_flitv          out   1      Request flit valid
chi_txreq_flit           out   63     Request flit
chi_txreq_lcrdv          in    1      Request credit from the home node
chi_txrsp_flitv          out   1      Response flit valid
chi_txrsp_flit           out   24     Response flit
chi_txrsp_lcrdv          in    1      Response credit
chi_txdat_flitv          out   1      Data flit valid
chi_txdat_flit           out   281    Data flit
chi_txdat_lcrdv          in    1      Data credit
chi_rxrsp_flitv          in    1      Response flit valid
chi_rxrsp_flit           in    24     Response flit
chi_rxrsp_lcrdv          out   1      Response credit to the home node
chi_rxdat_flitv          in    1      Data flit valid
chi_rxdat_flit           in    281    Data flit
chi_rxdat_lcrdv          out   1      Data credit
chi_rxsnp_flitv          in    1      Snoop flit valid
chi_rxsnp_flit           in    55     Snoop flit
chi_rxsnp_lcrdv          out   1      Snoop credit
chi_txlinkactivereq      out   1      Transmit link activation request
chi_txlinkactiveack      in    1      Transmit link activation acknowledge
chi_rxlinkactivereq      in    1      Receive link activation request
chi_rxlinkactiveack      out   1      Receive link activation acknowledge
chi_txsactive            out   1      Transactions outstanding at the node
chi_rxsactive            in    1      Transactions outstanding at the home node
======================== ===== ====== =========================================

3. Pool operations
==================

3.1 Pop and push
----------------

A pop takes one handle from its pool. A push stores one handle. Each accepted
request gets exactly one response on its lane's response channel, with the
request's tag. The order of responses on a lane is free, because requests
to different slices, and requests parked while a line is acquired, may finish
out of order. The tag tells them apart.

Every handle pushed with status OK is returned by exactly one later pop, or
stays in the pool. The order in which a pool returns its handles is free.
A pop returns EMPTY only if the pool held no handle, not already promised to
an earlier pop, at some edge between the pop's handshake and its response. A
push returns FULL only if the pool's line held 15 handles and its backing
chain could take no row, because the quota or the slice's free rows were
exhausted, at some edge in the same window.

A pop and a push that reach one pool's header in the same cycle, while the
slice holds the pool's line, are joined. The pushed handle is the pop's
result, and both answer OK. Which pop and push
meet is decided inside the slice and is not visible at the ports.

3.2 Throughput and latency
--------------------------

Each slice accepts one pop and one push in every cycle, back-to-back on one
pool, while its responses are taken. The four clients and the recycle port can
therefore keep all four slices busy at once. An uncontended pop is answered
at most 9 cycles after its handshake, counting the edge of the handshake as
cycle 0. Contention means a line that the slice does not own, a snoop of that
line, a refill of the pool from the backing stack that has not yet arrived, or
a lane or response channel held by another operation.

3.3 Where requests meet
-----------------------

The outcome of requests that meet on one pool, line or port is given below.

================================================= =============================================================
Case                                              Outcome
================================================= =============================================================
Pop and push, same pool, same header cycle        Joined while the line is held: the pop returns the pushed handle
Two clients, same slice, same lane, same cycle    Round-robin between the requesters; order free
Push from a client and from the recycle port      Round-robin among the five requesters; order free
Pop on a line that the slice does not own         Parked, the line is acquired, then the pop completes
Snoop of a line with parked operations            Operations parked for the line complete first, then the snoop is answered
Snoop of a line with a refill or spill in flight  The snoop waits for the refill, and a spill already decided reads the line first
Snoop of a line with a writeback pending          Answered from the staging buffer (section 7.5)
Host free into a line and a NIC pop or push       Ordered by the home node; every handle is kept (section 8)
Configuration write and traffic to one pool       Applies to requests accepted after the write's response
Responses of several slices to one client         Each response queued; order free, told apart by tag
================================================= =============================================================

4. Reset
========

``rst_n`` asserts at once and is released through a two-stage synchronizer
in ``clk``. While the internal reset is asserted every ``ready`` output, every
``valid`` output and every link credit output is low, and the CHI link
activation outputs are low. The internal reset ends at most 5 ``clk`` edges
after ``rst_n`` rises. A request held valid across the end of reset is
accepted at the first edge at which its ready is high, and is served like any
other request.

A reset clears all state except the contents of the SRAMs. After it, every
pool is disabled, the CHI link is stopped, ``CTRL`` is 0 and every backing
chain is empty. Handles held in backing chains are lost. Handles held in
lines that were written back before the reset stay in the home node's memory
and are found again when the line is next acquired.

Normal use quiesces the block first: software disables every enabled pool,
which writes its line back, waits until ``STATUS.idle`` is 1, and clears
``CTRL.link_enable``, which takes both link directions to STOP. A reset without
quiesce discards all state at once, so the CHI home node must be reset with the
block. In test mode the synchronizer is bypassed and ``rst_n`` acts directly.

5. Recycle and DMA refill
=========================

A recycle push is served like a client push and answered on ``rcy_rsp``.

Each pool has a refill mark in its descriptor. When a pool is enabled, its
refill mark is not 0, no refill request of the pool is outstanding, and the
pool's total falls below the mark, the slice raises a refill request. The
total is the handles in the pool's backing chain plus the count of its line,
where the count is taken as 15, the most that a line holds, while the node
does not hold the line in UC or UD (``POOLSTAT.state`` other than 2 or 3) and
while a row of the backing chain is on its way to the line. A request is
therefore raised only when the pool is below its mark, whatever the host cores
have freed into the line while the node did not hold it. The pools of a slice
that are below their marks are requested for in turn by local index. The top
sends a request on ``dma_req`` with the descriptor's source and count, and the
request is outstanding from the edge at which ``dma_req`` takes it.

The DMA engine returns handles on the recycle port and ends the request with a
transfer that has ``rcy_last`` high, even when it has no handle to return. That
transfer ends the outstanding request, and if the total is still below the
mark afterwards, a new request follows. At most one request per pool is
outstanding. A handle that an ``rcy_last`` transfer carries is pushed like any
other. An ``rcy_last`` transfer for a pool with no outstanding request ends
nothing, including one taken while the pool's request still waits for
``dma_req_ready`` or at the edge at which ``dma_req`` takes it. With handle 0
such a transfer is answered OK and changes nothing else.

A pool whose line is not held is requested for only while 8 x depth + 15 is
below its mark. Every backing chain is empty after reset, so a pool enabled
with a refill mark of 16 or more is refilled before any traffic. A pool with a
lower mark raises its first request only after a pop or push on it has
acquired its line, and its first pops can be answered EMPTY.

The outcome of requests that meet on one pool is given below.

================================================= =============================================================
Case                                              Outcome
================================================= =============================================================
``rcy_last`` transfer and a new request           The transfer ends the outstanding request. A new one follows
                                                  only if the total, with the count taken as above, is below
                                                  the mark
``rcy_last`` before ``dma_req`` takes the request The transfer ends nothing, and the request is outstanding
                                                  once ``dma_req`` takes it
Host free while the node does not hold the line   Counted when the line is next acquired. Until then the free
                                                  raises no request
Waiting refill handles and an ``rcy_last``        The ``rcy_last`` transfer can end the request while handles
                                                  of the refill still wait, for instance one with handle 0,
                                                  which is answered OK at once. The next request can be one
                                                  more than the pool needs, and at most one such request is
                                                  outstanding
Row from the backing chain on its way to the line The count is taken as 15 until the row has reached the line,
                                                  so the row in flight causes no request
================================================= =============================================================

6. Configuration
================

6.1 Packets
-----------

A command packet is one or two 64-bit words. Every command packet gets one
response packet, in command order.

============= ============= ============================================================
Word          Bits          Field
============= ============= ============================================================
Header        63:60         Operation: 1 write, 2 read
Header        59:52         Tag
Header        51:16         Zero
Header        15:0          Register address, in 64-bit words
Data (write)  63:0          Value to write
============= ============= ============================================================

A write packet is a header and one data word, with ``cfg_in_last`` on the data
word. A read packet is a header alone, with ``cfg_in_last`` on it. A packet is
malformed when its operation is neither 1 nor 2, when bits 51:16 of its header
are not all 0, or when its words do not match its operation. In revision C0
a ``DESC`` write with any of bits 63:49 set is malformed as well (section
6.2). The response header repeats the operation, tag and address, gives a
status in bits 49:48 and holds 0 in its other bits. A write is answered with
the header alone, and a read with the header and one data word. Words of a
malformed packet are consumed up to its last word and answered with a header
of status 2.

====== ===================================================
Status Meaning
====== ===================================================
0      Done
1      No register at the address, or a write of a read-only register; a read returns 0
2      Malformed packet
====== ===================================================

6.2 Registers
-------------

The registers are listed below. Reserved bits read 0.

============== ========= ====== ================================================
Address        Name      Access Fields
============== ========= ====== ================================================
0x0000         ID        RO     0x0000_0000_4250_4131
0x0001         CTRL      RW     [0] link_enable
0x0002         STATUS    RO     [0] transmit link in RUN, [1] receive link in RUN, [2] idle
0x0003         WINDOW    RW     [47:14] base address of the line window
0x0100-0x01FF  DESC      RW     Descriptor of pool (address - 0x0100)
0x0200-0x02FF  POOLSTAT  RO     Header of pool (address - 0x0200)
============== ========= ====== ================================================

A write of a read-only register writes nothing and is answered with status 1.
``STATUS.idle`` is 1 when no CHI transaction is outstanding, no staging line
is in use and no pool owns its line. A snoop that the node has taken and not yet
answered counts as an outstanding transaction.

The descriptor holds these fields. It is kept in an SRAM and is not reset, so
it must be written before its pool is enabled. The table has a word for each
of the 256 identifiers. The descriptor of a local index of 48 or more is
written and read like any other, but it never enables a pool or raises a
refill request. A POOLSTAT read of such an index is answered with status 0 and
reads 0, as for a disabled pool in state I.

====== =============== ========================================================
Bits   Field           Meaning
====== =============== ========================================================
0      enable          1 enables the pool; 1 to 0 writes its line back
12:1   refill_mark     DMA refill below this total; 0 never refills
20:13  quota           Largest backing chain of the pool, in rows of 8 handles
36:21  refill_source   Sent on ``dma_req_source``
48:37  refill_count    Sent on ``dma_req_count``
63:49  reserved        Written as 0
====== =============== ========================================================

In revisions A0 and B0 a ``DESC`` write ignores bits 63:49, which read as 0,
and is answered with status 0. In revision C0 a ``DESC`` write with any of
bits 63:49 set is a malformed packet. It is answered with the header alone,
which repeats the operation, tag and address and gives status 2, and writes
neither the descriptor nor the pool's settings, which keep their values. This holds
for every ``DESC`` address. The decoder executes one command packet at a time
and answers it before it executes the next, although its input register can
take up to two words of the following packets meanwhile. The refused write
therefore meets no other packet in execution, and traffic to the pool goes on
with the settings that it had. ``DESC`` reads and writes with bits 63:49
clear are the same in all revisions.

Disabling a pool answers its parked operations DISABLED. A pool that is
enabled again sends no ReadUnique until an operation parks on it. A pool
enabled again before the slice starts its writeback keeps its line, and
otherwise its line is written back with every handle that the pool holds in
it.

The pool status read from the slice holds these fields.

====== =============== ========================================================
Bits   Field           Meaning
====== =============== ========================================================
2:0    state           0 I, 1 acquiring, 2 UC, 3 UD, 4 snooping, 5 writeback pending
6:3    count           Handles in the line
15:7   depth           Rows in the backing chain
16     enable          Pool enabled
17     refill_pending  A DMA refill request has been raised and not yet ended
====== =============== ========================================================

7. CHI request node
===================

7.1 Flits
---------

The flits carry the fields of the AMBA CHI protocol that this node uses, in
the layouts below. Every line request is for 64 bytes.

======== ======== ==========================================================
Flit     Bits     Field
======== ======== ==========================================================
REQ      7:0      TxnID
REQ      14:8     Opcode
REQ      62:15    Addr[47:0]
RSP      7:0      TxnID
RSP      12:8     Opcode
RSP      15:13    Resp
RSP      23:16    DBID
SNP      7:0      TxnID
SNP      12:8     Opcode
SNP      54:13    Addr[47:6]
DAT      7:0      TxnID
DAT      15:8     DBID
DAT      19:16    Opcode
DAT      22:20    Resp
DAT      24:23    DataID (0 for bytes 0 to 31, 2 for bytes 32 to 63)
DAT      280:25   Data
======== ======== ==========================================================

The node uses these opcodes and response states.

============= ========= ===================================================
Channel       Value     Name
============= ========= ===================================================
REQ           0x07      ReadUnique
REQ           0x1B      WriteBackFull
RSP           0x01      SnpResp
RSP           0x02      CompAck
RSP           0x05      CompDBIDResp
DAT           0x1       SnpRespData
DAT           0x2       CopyBackWrData
DAT           0x4       CompData
Resp          0b000     I
Resp          0b010     UC
Resp          0b100     I_PD
Resp          0b110     UD_PD
============= ========= ===================================================

7.2 Link
--------

Each direction has the states STOP, ACTIVATE, RUN and DEACTIVATE, set by its
link activation request and acknowledge. While ``CTRL.link_enable`` is 1 and
reset has ended, the node raises ``chi_txlinkactivereq`` and answers
``chi_rxlinkactivereq`` with ``chi_rxlinkactiveack``. A flit is sent only in
RUN and only on a credit. In RUN the node grants 4 credits on each receive
channel (RSP, DAT, SNP), one per cycle, and grants one more for each flit it
takes. The home node sends no snoop while the node's transmit link is not in
RUN. When ``CTRL.link_enable`` is 0 and no transaction or snoop is
outstanding, the node lowers ``chi_txlinkactivereq``, and it lowers
``chi_rxlinkactiveack`` when the home node lowers ``chi_rxlinkactivereq``. Both ends forget the credits of a
direction that leaves RUN. ``chi_txsactive`` is high while any transaction of
the node is outstanding. A transaction and a snoop are outstanding until their
last flit has been sent, and a snoop that arrives while the transmit link is
in RUN is answered before the node lowers ``chi_txlinkactivereq``.

7.3 Transactions
----------------

A pool's line lies at ``WINDOW.base + 64 * pool``, so a snoop address gives the
pool in bits [13:6]. The node issues two requests.

- ReadUnique acquires a line. The home node answers with two CompData beats of
  Resp UC or UD_PD, in either order, and the node answers CompAck with the
  DBID of the CompData as TxnID. The home node sends no snoop of that line
  between its CompData and the CompAck.
- WriteBackFull returns a line when its pool is disabled. The home node
  answers CompDBIDResp, and the node sends two CopyBackWrData beats with the
  DBID as TxnID and Resp UD_PD, or Resp I if the line was snooped in the
  meantime (section 7.5).

The node uses TxnID values 0 to 15 and never has two requests outstanding for
one line. At most three ReadUniques are outstanding at once. The home node
sends no RetryAck.

A ReadUnique of a line can reach the home node before the data of the node's
answer to an earlier snoop of that line. The home node completes the snoop
first.

7.4 Snoops
----------

Every snoop opcode is answered as SnpUnique and leaves the line invalid at the
node. When a slice holds the line, the answer is two SnpRespData beats with
the snoop's TxnID, Resp I_PD if the line is dirty (acquired with UD_PD,
repacked when it was acquired as section 8 gives, or changed since it was
acquired), otherwise I. When the line is not held, including while its
ReadUnique is outstanding, the answer is SnpResp with Resp I. A snoop outside
the window is answered SnpResp I.

7.5 Snoop against a pending writeback
-------------------------------------

After a disabled pool's line is copied to the staging buffer, the pool is in
the writeback pending state until CompDBIDResp arrives and the data has been
sent. A snoop of the line in that state is answered with SnpRespData from the
staging buffer, Resp I_PD, and the writeback's CopyBackWrData is then sent with
Resp I, whose data the home node must not write. A new ReadUnique of the line
waits until the writeback has completed.

8. Line format for host cores
=============================

A line holds 16 words of 32 bits, word 0 in the low bytes of the first data
beat. Word 15 is the control word {generation[27:0], count[3:0]}. Words 0 to 14
hold handles, and a word of value 0 is empty.

In a line returned by a snoop, words 0 to count-1 hold the pool's handles and
words count to 14 are 0. The generation is incremented at every change of the
count while the line is held by the node.

A host core frees a buffer by gaining the line from the home node and
compare-and-swapping any empty word among words 0 to 14 from 0 to the handle.
It writes no other word. When no word is empty, it uses the recycle port. When
a line is acquired, the node takes every non-zero word among words 0 to 14 as
a handle, in word order, sets count to their number and takes the generation
from word 15. If a handle moves to a lower word in this way, or the count
field of word 15 differs from the number of handles, the node's line differs
from the home node's copy. The node then holds it dirty, whatever the Resp of
CompData, and answers a later snoop with Resp I_PD.

9. Slice ports
==============

``bpa_slice`` is hardened once and placed four times. Its ports use local pool
indices, of which 0 to 47 have a header entry. The slice answers a pop or push
of index 48 to 63 like one of a disabled pool, a snoop of it with state 0 and
a configuration read of it with 0. The top registers every slice input and
output once on its side. Pins sit near the northeast corner of the slice,
about 70% on the north edge and 30% on the east edge, on M4 and M5.

======================= ===== ====== ================================================
Port                    Dir   Width  Function
======================= ===== ====== ================================================
clk                     in    1      Clock from the top's clock mux
rst_n                   in    1      Synchronous reset, active low, registered at the top
scan_en                 in    1      Scan shift enable
scan_in                 in    8      Scan chain inputs
scan_out                out   8      Scan chain outputs
pop_valid               in    1      Pop request
pop_ready               out   1      Pop request accepted
pop_pool                in    6      Local pool index
pop_tag                 in    10     {client[1:0], tag[7:0]}
push_valid              in    1      Push request
push_ready              out   1      Push request accepted
push_pool               in    6      Local pool index
push_handle             in    32     Handle
push_tag                in    11     {source[2:0], tag[7:0]}; source 4 is the recycle port
push_last               in    1      ``rcy_last`` of a recycle push
pop_rsp_valid           out   1      Pop response
pop_rsp_tag             out   10     Tag of the pop
pop_rsp_handle          out   32     Handle
pop_rsp_status          out   2      Status code
pop_rsp_credit          in    1      One pop response slot freed at the top
push_rsp_valid          out   1      Push response
push_rsp_tag            out   11     Tag of the push
push_rsp_status         out   2      Status code
push_rsp_credit         in    1      One push response slot freed at the top
acq_valid               out   1      Line request
acq_ready               in    1      Line request taken
acq_pool                out   6      Local pool index
acq_wb                  out   1      0 ReadUnique, 1 WriteBackFull
fill_valid              in    1      Fill beat
fill_pool               in    6      Local pool index
fill_data               in    128    Words 4k to 4k+3 of the line in beat k
fill_last               in    1      Fourth beat
fill_dirty              in    1      CompData Resp was UD_PD
fill_wbdone_valid       in    1      Writeback of a pool completed
fill_wbdone_pool        in    6      Local pool index
snp_valid               in    1      Snoop of a line
snp_ready               out   1      Snoop taken
snp_pool                in    6      Local pool index
snp_rsp_valid           out   1      Snoop answer
snp_rsp_pool            out   6      Local pool index
snp_rsp_state           out   2      0 not held, 1 clean data follows, 2 dirty data follows
snp_dat_valid           out   1      Line beat, snoop data or writeback data
snp_dat_pool            out   6      Local pool index
snp_dat_wb              out   1      1 for writeback data
snp_dat_data            out   128    Words 4k to 4k+3 of the line in beat k
snp_dat_last            out   1      Fourth beat
refill_valid            out   1      DMA refill request
refill_ready            in    1      Refill request taken
refill_pool             out   6      Local pool index
cfg_valid               in    1      Configuration operation
cfg_ready               out   1      Configuration operation taken
cfg_write               in    1      1 write the pool's settings, 0 read its status
cfg_pool                in    6      Local pool index
cfg_data                in    21     {quota[7:0], refill_mark[11:0], enable}
cfg_rsp_valid           out   1      Answer to a configuration operation
cfg_rsp_data            out   18     Pool status (section 6.2); 0 for a write
======================= ===== ====== ================================================

The slice and the top keep these rules between them.

- The top sends a snoop to a slice only with the staging line for snoop data
  reserved, and holds ``snp_valid`` until ``snp_ready``. The slice takes a snoop
  whenever it holds none, whatever its pool.
- The slice answers a snoop of a pool that it does not hold (I, acquiring,
  writeback pending) with state 0 at once, with two exceptions. While a fill of
  the pool is being received or written, it answers after the fill, as held.
  While a writeback line of the pool that it has read is not yet fully sent, it
  answers state 0 after the last beat. A held pool is answered after the
  operations parked for its line, any refill of the pool in flight, and any
  line that the slice is sending.
- A snoop that the slice takes while a fill of its pool is being received, or
  up to two cycles after the fill's last beat, is answered before the
  operations parked for that fill. Those operations are parked again for the
  line, raise a new acquire and complete after the next fill. A snoop taken
  later is answered after them. The top forwards a snoop of a line only after
  the CompAck of its fill, which comes later than that, so at the top's ports
  the parked operations complete first (section 3.3).
- The slice starts no writeback while it holds a snoop. A writeback that it
  read before the snoop came stays offered until ``acq_ready``, and its four
  beats go before any snoop data.
- The top takes ``acq_wb`` only with a TxnID free and no other line expected,
  with one exception: the writeback of the slice that holds an unanswered
  snoop is taken while that snoop waits, and the snoop's reservation resumes
  after the writeback line. Snoop and writeback beats are therefore never held
  back, and the four beats of one line follow in consecutive cycles.
- A snoop answered with state 0 is classified again at the top. If a
  writeback of the line has been taken, the top answers SnpRespData I_PD from
  the staging buffer and later sends CopyBackWrData with Resp I. Otherwise it
  answers SnpResp I. A line's CopyBackWrData waits while a snoop of that line
  is in service.
- A slice sends at most one snoop answer and at most one line at a time.
- Fill beats of one line come in four consecutive cycles.
- The top sets ``push_last`` only for an ``rcy_last`` transfer of a pool
  whose refill request is outstanding (section 5). It sends any other
  ``rcy_last`` transfer that carries a handle with ``push_last`` 0, and one
  with handle 0 to local index 63 with ``push_last`` 1, which the slice
  answers OK.
- The top returns one ``pop_rsp_credit`` or ``push_rsp_credit`` for each
  response it takes into its client queues. Each slice starts with 8 credits
  for each lane after reset.
- A snoop answer with data comes before the line's four beats on
  ``snp_dat``, with no other line between them.
