.. ======================================================================
.. models.rst
.. Murphi models of the line protocol and slice pipeline
.. ======================================================================

==============================
Paulownia-BPA models
==============================

1. Models and runs
==================

Two Murphi models are checked before the RTL. ``formal/bpa_chi.m`` holds the
messages between the slice, the CHI home node and two host cores for the pool
lines. ``formal/bpa_pipe.m`` holds one slice cycle by cycle, with its header,
line words, backing rows, spill register, replay queue and response credits.
Both are explicit-state models for the rumur checker.

``make model`` installs rumur from the distribution if it is missing,
generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it with
four threads in /var/cache/bpa/formal (``MODEL_DIR``, ``MODEL_THREADS``).
A run that takes more than 300 s fails (``MODEL_LIMIT``). Each adopted rule of
section 4 is a constant of its model, and a variant run sets it false, or for
the marks sets the old line and high mark, and passes only if the checker
reports the counterexample again, so every check that led to a rule is seen
to fail. The target runs outside CI.

The runs below were measured with ``make model`` on the shared build machine,
four threads each, while layout runs used the other cores. The state counts of the variant runs depend on thread
timing, because the checker stops at the first error.

===================== ============== ================== =========== ======== =====================================
Run                   Model          Setting            States      Time (s) Outcome
===================== ============== ================== =========== ======== =====================================
chi                   bpa_chi.m      two lines          3,870,313   157      No error
chi_settle            bpa_chi.m      one line, settling 2,940       < 1      No error
chi_mask_above_count  bpa_chi.m      one line           287         < 1      Counterexample M1, as expected
chi_wb_second_snoop   bpa_chi.m      one line           2,169       < 1      Counterexample M2, as expected
chi_wb_copyback       bpa_chi.m      one line           3,004       < 1      Counterexample M3, as expected
chi_dirty_from_state  bpa_chi.m      one line           1,269       < 1      Counterexample M4, as expected
chi_fill_repack       bpa_chi.m      one line           962         < 1      Counterexample M5, as expected
pipe                  bpa_pipe.m     two pools          14,261,715  228      No error
pipe_snoop_fill       bpa_pipe.m     two pools          29,217      < 1      Counterexample P1, as expected
pipe_fill_high        bpa_pipe.m     two pools          8,810       < 1      Counterexample P2, as expected
pipe_spill_retry      bpa_pipe.m     two pools          11,636,931  132      Counterexample P3, as expected
pipe_old_marks        bpa_pipe.m     line 8, marks 1, 5 212         < 1      Counterexample P4, as expected
===================== ============== ================== =========== ======== =====================================

The whole target took about 15 minutes. Both models also carry cover statements for
the cases they must reach, and a cover that is not reached fails the run.

2. Message-level model
======================

2.1 Agents and messages
-----------------------

The model holds the slice as one request node owning both pool lines, two host
cores as request nodes, and a home node with memory for each line. A line has
2 handle words (15 in the design) and the model tracks 3 distinct handles,
which start with software. The messages are ReadUnique, WriteBackFull,
CompData, CompAck, CompDBIDResp, CopyBackWrData (Resp UD_PD or I), SnpUnique,
SnpResp I and SnpRespData (Resp I or I_PD). Each line has one slot per node in
each channel (REQ, SNP, and RSP with DAT in each direction), and slots are
taken in any order, so a message can overtake any message of another channel.
A second message into an occupied slot is an error, which also checks that a
node has one request per line.

The slice acquires a line with ReadUnique, pops and pushes while it holds the
line in UC or UD, and disables the pool at any time, which copies the line to
the staging buffer and sends WriteBackFull. A core gains a line with
ReadUnique and then frees a handle by compare-and-swap of any empty word from
0 to the handle, as often as it likes while it holds the line. A fill packs
the non-zero words of the received line into words 0 to n-1 and sets count to
n. A snoop of a held line returns the words below count and zeros above it.

The home runs one transaction per line. For a ReadUnique it snoops every other
node, collects the answers, and grants the line with CompData, either writing
dirty snoop data to memory and granting UC or passing it on as UD_PD with
memory left stale. It sends no snoop of the line between CompData and the
CompAck. For a WriteBackFull it answers CompDBIDResp and writes the
CopyBackWrData to memory only if its Resp is UD_PD.

2.2 Checks
----------

The checks below hold in every reachable state or at every step.

==================================== ===============================================================
Check                                Kind
==================================== ===============================================================
One writer per line                  Invariant: the slice in UC or UD excludes every core in UC or UD, and two cores exclude each other
Owner holds the latest line          Invariant: every holder and an unsnooped staging copy equal the last value written
Every handle in exactly one place    Invariant: each handle is with software or in exactly one word of the latest lines
Fill data is the latest line         Assertion at every CompData
Clean snoop data equals memory       Assertion at every SnpRespData with Resp I
No handle popped twice               Assertion at every slice pop
Unexpected message                   Error for every message that a state does not expect
Deadlock                             No state without an enabled rule
Settling                             From every state, traffic can come to rest with the slice holding every line
==================================== ===============================================================

Settling is a liveness property, which the checker proves too slowly on two
lines, so it is checked in a run with one line. The lines share no home
entry and no channel slot, so one line cannot wait on the other.

2.3 Left out
------------

- CompData, snoop data and CopyBackWrData are one message each, not two beats.
  TxnID and DBID are not modeled, because a node has one request per line.
- The control word. Under the adopted host rule no agent reads the count in
  word 15, a fill counts the handles itself, and no agent compares the
  generation, so neither is modeled.
- Link activation, link credits, RetryAck and reset.
- Core evictions. A core keeps a line until it is snooped.
- The backing stack. A push finds at most the 2 words of the line.
- Memory while a node holds the line dirty. The model forgets the stale
  memory copy then, because that node returns the line before the home next
  grants it, and a clean answer compared with a forgotten copy fails.

2.4 Decisions
-------------

- The home snoops every other node, as a home without a precise snoop filter
  may. This is what lets a snoop meet the slice while its ReadUnique is
  outstanding.
- The home may either write dirty snoop data or pass it on as UD_PD, so the
  slice is checked against both homes.
- A writeback of a pool in UC is sent as UD_PD, which writes memory once more
  and is allowed, so the slice needs no clean writeback.
- A handle that a core cannot place in a full line stays with software, which
  stands for the recycle port.

3. Pipeline model
=================

3.1 Scale
---------

The model holds one slice with two pools. The line is scaled down as below.
The scaled marks keep three words above the high mark, keep the high mark at
least the low mark plus a row plus two, as in the design, and keep three
words spare after a refill joined with a push at the highest count it can
meet. A row stays longer than the three cycles for which one spill can hold
the spill path, so a push stream can outrun the spills only through a fault,
as in the design.

============================ ====== =======
Quantity                     Design Model
============================ ====== =======
Pools of a slice             64     2
Line capacity (handles)      15     10
Row (handles)                8      4
Low mark                     3      1
High mark                    13     7
Backing rows of the slice    256    2
Quota of a pool (rows)       any    2
Replay queue entries         any    2
Pop response credits         8      2
============================ ====== =======

The low mark is what the scaling gives up. At 1 rather than 3, a refill held
back by another refill makes a pop wait, where the design has a handle to
spare, so the pop waits measured here are an upper bound. The high mark
follows from the low mark as in the design. In the model a refill with no
other operation on its pool leaves at most the low mark plus the row plus
one, and a spill, decided after the operation of its cycle, leaves at least
the high mark less the row.

A first scaling with rows of 2 let a single push stream outrun the spills,
because two handles leave the line in each spill path occupancy of two or
three cycles. That run was a fault of the scaling, not of the design, and the
row was raised to 4. The next scaling, a line of 8 with marks 1 and 5, kept
the high mark less the row equal to the low mark, as the design's marks 4
and 12 did. A pool that had just refilled then met the high mark, and one
that had just spilled met the low mark (P4), so the line was raised to 10
and the high mark to 7.

3.2 Cycle
---------

One rule is one clock cycle. Requests, snoops, fills and credits arrive
between cycles in any combination. A pop and a push in the ingress registers
are resolved in the header cycle, and their SRAM access is made at the edge
that ends it. The cycle resolves, in order: a refill row due for writing, the
lane selection with replays first, a joined pop and push, the push lane with
a refill merge or a joined spill, the fill, a plain push write, the snoop, the
pop lane, a refill written alone, the mark decisions, and the backing port.

The ports and their users are listed below, highest priority first.

===================== ================================================================
Port                  Users
===================== ================================================================
Line read (one line)  Spill joined with a push, snoop read, pop (a spill of the pop's own pool shares its read)
Line write (one line) Refill row, fill, push (a push on the refilled pool is merged into the refill write)
Backing SRAM          Refill read, spilled row from the register or straight from the line read
===================== ================================================================

A refill is decided at the edge that ends its header cycle, its row is read
then, held one cycle, and written into the line two cycles after the
decision. A spilled row is read from the line at the edge of its decision and
reaches the backing port at the next edge, or waits in the spill register if
a refill read takes that edge.

3.3 Checks
----------

Handles are not named in this model. The slice never looks at a handle's
value, so every move reads a defined place, leaves it undefined and writes an
undefined one, and the checker stops at any read of an undefined place. A pop
that reads a word above the count, or a refill row read twice, is found that
way. The checks below hold in every reachable state or at every step.

=============================================== ==============================================================
Check                                           Kind
=============================================== ==============================================================
Handles stored match the lanes' accounts        Invariant: line words, chain rows, refill row and fill equal pushes, fills, pops and snoops
Words below count hold handles, above are free  Invariant on every held line
Chain rows below depth hold handles             Invariant on every chain
A line is held in one place                     Invariant: home copy valid exactly when the slice holds no copy
Spilled rows belong to their chain              Invariant
No write over a stored handle                   Assertion at every line write
No line word read and written at one edge       Assertion at every edge
No line overflow                                Assertion at every refill and merged write
No refill row for a line not held               Assertion
No FULL while the chain could take a row        Assertion at every push at count 8
A pop waits at most 3 cycles for a refill       Assertion, per operation
A lane loses its port at most 2 cycles in a row Assertion
A snoop stays pending at most 12 cycles         Assertion, which also shows that a snoop is always answered
Response queue never overflows                  Assertion at egress
Replay queue never overflows                    Assertion
No refill wants the row in the spill register   Assertion (section 5)
No opposite move right after a move             Invariant: a pool that has just refilled is below the high mark and one that has just spilled above the low mark, until an operation other than the one joined with the move changes its count
=============================================== ==============================================================

The bounds are the smallest that pass. Runs with a pop wait of 2, a lane loss
of 1 and a snoop pending time of 11 each report a counterexample.

3.4 Left out
------------

- DMA refill requests, ``rcy_last``, configuration, disable and the WB state
  (the message model covers the writeback), pushes of handle 0, and the
  generation.
- Order of responses. Tags are not modeled. The specification leaves the
  order of a lane's responses free, so there is no order to check.
- Push responses leave the slice without credits. The pop lane carries the
  credit rule, and the push lane uses the same one.
- Fill and snoop beats. A fill is assembled and written in one cycle, and a
  snoop read takes one cycle.
- SRAM macros. Reads and writes are checked per word. A macro word holds two
  handles, and a check per macro word was not made.
- The crossbar, the top, and reset.

3.5 Decisions
-------------

- The marks are decided on the count after the header cycle's operation, as in
  the slice marks adopted before the RTL. A refill needs no spill or refill of
  its pool in flight and no other refill in flight in the slice, and at most
  one refill is decided in a cycle, the pop lane's pool first. A spill needs
  no spill in flight, an empty spill register, no refill of its pool in flight
  or due, and a free row within the quota.
- A pop that finds its line empty while the chain holds a row decides the
  refill in that cycle and waits in its lane. It completes in the cycle of the
  refill write, joined with it.
- A spill is never decided for a pool whose line a refill or a fill writes at
  the same edge.
- One replay queue serves both lanes. Replays of pools whose line is held take
  their lane ahead of the ingress register, oldest first, so a lane never
  passes a parked operation of the same pool.
- A snoop of a held pool with parked operations waits until they have
  replayed, then moves the pool to SNP after the operations of its cycle. A
  snoop that completes while operations of its pool are parked raises a new
  acquire.
- A lane takes a request only when its response queue, its operation in M and
  its parked operations leave a response slot for it.

4. Counterexamples
==================

Each counterexample below was reported by the checker when the rule named in
its variant constant was absent. The fix is the rule that the model now
holds.

==== ====================== ==========================================================================
Id   Variant constant       Fix adopted
==== ====================== ==========================================================================
M1   MASK_ABOVE_COUNT       Snoop and writeback data carry zeros at and above count
M2   WB_SECOND_SNOOP_I      A snoop after the staged answer gets SnpResp I
M3   WB_COPYBACK_I          CopyBackWrData carries Resp I after a staged snoop
M4   DIRTY_FROM_STATE       Resp I_PD whenever the header state is UD
M5   FILL_REPACK_DIRTY      A fill that moves a word or changes word 15 enters UD
P1   SNOOP_WAITS_FOR_FILL   A snoop of a pool whose fill is taken waits for its write
P2   FILL_SPILLS_HIGH_LINE  A fill at or above the high mark spills its top row from the fill buffer
P3   SPILL_RETRY            A line at or above the high mark spills in the first cycle the path is free
P4   CAPACITY, HIGH         The high mark is at least the low mark plus a row plus two
==== ====================== ==========================================================================

Each of the cases M1 to P3 is repeated at the ports by a directed sequence in
the bench run named below, which prints ``CASE`` and the Id when the sequence
has run. P4 is checked at the ports by test=idle_churn.

==== ===================================================================================================== =====================
Id   Directed sequence                                                                                     Run
==== ===================================================================================================== =====================
M1   Pop at count 2, disable the pool with and without a snoop of its writeback, check words from count up disable_snoop
M2   Disable a pool and snoop it twice before CompDBIDResp, check SnpResp I for the second                 disable_snoop
M3   Free a handle into the line between the snoops of M2, check CopyBackWrData Resp I and memory          disable_snoop
M4   Fill with CompData UD_PD, join a pop and a push on the fill, snoop, check UD and I_PD                 disable_snoop
M5   Fill a line granted UC with a handle in word 1 only, join a pop and a push on it, snoop, check UD     repack, disable_snoop
     and Resp I_PD with the packed line
P1   Snoop 0 to 7 cycles after the CompAck of the fill, check the answer as held after the parked pop      disable_snoop
P2   Fill eight pools with 15 handles while another spills, push each once, check no FULL and a spill      refill_spill
P3   Push two pools to the high mark in turn, raise the quota of one at 15 while it rests, check its spill quota
==== ===================================================================================================== =====================

M1. A slice pops a handle at count 2, leaving it in word 1 of the line SRAM,
and disables the pool. Without masking, the staging copy holds the popped
handle, and the next owner would see it twice. The same rule already applies
to snoop data and is extended here to writeback data.

M2. The slice disables a pool and a core's ReadUnique snoops it before the
WriteBackFull is served. The staged line is returned with SnpRespData I_PD. A
home that snoops again before the writeback is served gets the staged line a
second time, and two nodes return the line. After the staged answer, the line
is invalid at the node.

M3. After a staged answer, the core that gains the line frees a handle into
it, and another core takes it over with memory written. The home then serves
the old WriteBackFull. With Resp UD_PD the stale staged line overwrites
memory, and the freed handle is lost at the next grant from memory. The model
finds it when the clean answer of the last core differs from memory.

M4. The home passes dirty data to the slice with CompData UD_PD and leaves
memory stale. The slice changes nothing and is snooped. Interface section 7.4
gives Resp I for a line not changed since it was acquired, so the home drops
the data and memory stays stale. The answer follows the header state: UD
after a UD_PD fill or any change.

M5. A core frees a handle into word 1 of an empty line. The slice acquires it
with CompData UC and packs the handle into word 0. A snoop finds the line
unchanged by pops and pushes and answers clean, although it differs from
memory. In the design the control word differs as well, because host frees
do not update the count in word 15. A fill that moves a word or changes the
control word leaves the pool in UD.

P1. A fill is taken into the slice but waits one or more cycles for its write,
for the spill path (P2) or for the write port. A snoop of the pool arrives,
finds it in the acquiring state and is answered as not held, so the home and
the slice both hold the line. The top may send CompAck as soon as the last
CompData beat arrives, after which the home may snoop, so the slice treats a
taken fill as held.

P2. Pool A spills, which holds the spill path for a cycle. In the next cycle
pool B is filled with a full line, and its parked push replays at once. The
push cannot be joined with a spill, the chain could take a row, and the plan
has no stall for it, so it has no legal answer. The fill now waits for the
spill path and moves its top row straight to the backing stack, so the line is
never full after a fill while a row is free.

P3. Pool B reaches a full line through pushes that each found the spill path
busy with pool A, and then has no operation for some cycles. A later push
finds the path busy again. Because a spill was decided only in a header cycle
of its pool, nothing spilled B meanwhile. With the retry, every held pool at
or above the high mark spills in the first cycle the path and the read port
allow, with or without an operation of its own.

P4. With a line of 8, rows of 4 and marks 1 and 5, the high mark less the
row equals the low mark, as in the design's marks 4 and 12 before the
change. A pool at count 1 with a row in its chain refills to 5 with no other
operation and meets the high mark, and a fill of 5 handles spills its top row
and leaves 1, at the low mark. In the design this let a pool at rest move a
row out and back every few cycles, and the lanes of its slice gave way to
each move. The variant run sets the old line and marks and reports the
invariant of section 3.3 that a pool which has just moved a row meets no
opposite mark.

One more counterexample was found on the way and is not a variant. Before the
retry of P3, a fill spill could take the spill path in the cycle in which a
push on a full line of another pool needed it. The push lane was given the
path first. With the retry both orders pass, and the push lane keeps it.

5. Other findings
=================

- Spill register. With one refill in flight in the slice, a refill read is
  followed by at least one edge without one, so a spilled row waits in the
  register for one cycle at most. No refill can be decided in that cycle, so
  the path by which a refill takes its row from the spill register is never
  used, and the model asserts that. The bound does not depend on the number
  of pools.
- One refill register is enough. A run with two refills in flight passed
  the same checks, so a second register would serve no function.
- Pop wait. The longest wait of a pop for a refill is 3 cycles in the model,
  with a low mark of 1, and a run with a bound of 2 fails. A pop waits only
  in its lane, so the pops of other pools queue behind it and cannot add
  refills ahead of it.
- Port loss. A push loses the write port at most two cycles in a row, to a
  fill and then a refill row. A pop loses the read port at most one cycle in
  a row.
- Snoop drain. A snoop stays pending at most 12 cycles with two replay
  entries. The wait grows with the replay queue depth, because a snoop waits
  for the pool's parked operations, each of which can wait for a refill.
- Ownership at the host. With the adopted host free, a core writes only while
  it holds the line uniquely, so the generation protects no host swap. The
  message model keeps every handle without it.

6. Differences from the specification and the RTL
==================================================

The specification's rules for the pipeline, refill, spill, ports and replay
have been brought into one text with the RTL of the slice. Section 4 of the
specification states what the RTL does, and states each rule once. Where the
RTL and these models agreed, the rule is written as the models hold it. That
is the case for a snoop of a pool whose fill is taken, which waits for the
fill write (P1), and for a held pool at or above the high mark, which spills
in the first cycle the spill path allows, with or without an operation of its
own (P3). The RTL now also takes the message-level model's rule for the
dirty state after a repacking fill (M5), as section 6.1 gives.

In the rules below the RTL differs from the pipeline model. The specification
follows the RTL, and the model was left as it is. The table gives each
difference.

==== ============================================================ ============================================================
Id   Specification and RTL                                        Pipeline model
==== ============================================================ ============================================================
D1   Refills and spills are decided in the issue stage, from the  Marks are decided on the count after the cycle's operation,
     header before that cycle's operations, for any pool that     a refill only for a pool with an operation in the cycle,
     meets the marks, the lowest local index first. A spill is    the pop lane's pool first. A spill is carried out in the
     carried out in the next header cycle.                        cycle of its decision.
D2   At most one refill or spill is decided in a cycle, a refill  A refill and a spill of another pool may be decided
     first.                                                       together.
D3   A refill does not wait for a spill of its pool. A refill     A refill waits for a spill of its pool, and the model
     decided before the pool's spilled row has been written takes asserts that no refill wants the row in the spill register
     the row from the spill register.                             (section 5).
D4   A fill writes the whole line, whatever its count. A push at  A fill at or above the high mark spills its top row (P2),
     count 15 that is not joined with a spill, while its chain    and a push at count 15 while a row is free is an error.
     could take a row, is parked and replays until a spill makes
     room.
D5   A snoop or writeback read goes ahead of a spill, and no      A spill joined with a push goes ahead of a snoop read,
     spill is decided in a cycle with a snoop or writeback        which waits a cycle.
     request.
D6   The pop lane holds its next operation in every cycle in      A pop shares the line read with a spill of its own pool,
     which a spill is ready, whatever its pool, so it can lose    and a spill decided from the marks waits for the pop's
     the read port for several cycles in a row.                   read.
D7   Each lane has a replay queue of four entries. Entries        One replay queue of two entries serves both lanes, oldest
     replay lowest entry first, and a new operation can pass      first, and no operation passes a parked one of its pool. A
     parked ones of its pool. A pop that waits for a refill and   pop that waits for a refill waits in its lane.
     a push that waits for room are parked, and a snoop does not
     wait for them.
==== ============================================================ ============================================================

Each difference is an open item of the pipeline model. To check the RTL's
rule, the model needs the change below. Until then, the bounds of section 5
hold for the model and not for the RTL.

==== ==========================================================================================================
Id   The pipeline model needs
==== ==========================================================================================================
D1   An issue stage that decides refills and spills for every held pool from the header before the cycle's
     operations, the lowest pool first, and carries a spill out in the next cycle. The pop wait bound must then
     be measured again.
D2   One refill or spill decided in a cycle, a refill first.
D3   The path from the spill register to the refill register in place of the assertion. The invariant that a
     pool that has just moved a row meets no opposite mark (section 3.3) then also covers refills of that path.
D4   FILL_SPILLS_HIGH_LINE set false, and the push wait in place of the assertion that no push finds the line
     full while the chain could take a row. The bound on that wait must be found with variant runs, as for the
     other bounds of section 3.3.
D5   Spills decided only in a cycle without a snoop or writeback request.
D6   The pop lane held in every cycle in which a spill is ready, and the port loss bound measured again.
D7   A queue of four entries for each lane, replay by entry number, pops and pushes parked to wait, and the
     snoop drain and response slot bounds measured again.
==== ==========================================================================================================

6.1 Dirty state after a repacking fill
--------------------------------------

The message-level model adopted M5, so a fill that moves a handle puts the
line in UD and a later snoop returns I_PD with the packed words. The RTL
first took the dirty state from the Resp of CompData alone, and answered a
line granted UC and repacked by its fill with Resp I, although its data
differed from memory. The RTL now takes the model's rule. A fill that moves a
handle to a lower word, or whose count field in word 15 differs from the
packed count, leaves the pool in UD whatever the Resp of CompData
(specification, sections 3.3 and 3.5). The model has no control word
(section 2.3), so the count field is the RTL's own addition, needed because
host frees leave it stale. The model holds the rule as it stands, and
test=repack and the M5 case of test=disable_snoop check it at the ports.

