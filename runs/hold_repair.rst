.. ======================================================================
.. hold_repair.rst
.. Hold buffers of both levels, their cause and a limited repair
.. ======================================================================

===================================
Hold buffers and the repair of hold
===================================

1. Cause
========

After the marks change, the routed slice holds 4,073 hold buffers (10.0% of
its cell area) and the top 9,640 (22.5%), by ``make cell-kinds`` on the A0
databases of commit aa30cf5. The hold buffers of the top were traced from
each buffer's output to the first cell that is not a buffer, with a
throw-away script on 6_final.odb.

========================== ============
First cell after the chain Hold buffers
========================== ============
Registers of u_chi_rn      3,433
Registers of u_xbar        2,806
Registers of u_stage_buf   1,118
Registers of u_cfg_decoder 335
Registers of u_desc_table  115
Registers of u_dma_refill  57
Slice input pins           234
Other logic and port cells 1,542
========================== ============

The registers of the CHI port and of the crossbar take most of them. On the
worst CHI input the port budget launches the data with the clock's reference
latency of 283 ps at the fast corner, and the input register is clocked at
336 ps, so that 53 ps between the two arrivals, 8 ps of uncertainty and
7.6 ps of hold time must be made up by buffers on every bit (section 4).
The test clock's hold uncertainty is the same 8 ps as ``clk``'s, so no
buffer is there for the test clock alone.

2. Trial
========

The router's hold repair also adds delay at ends that already meet the hold
margin. A trial build limited it to the ends that miss the margin, at the
three places where the flow repairs hold (the slice's repair round, the top's
tree and route stages), with everything else as in commit aa30cf5. Both
levels were built to GDS from synthesis.

The table below compares the routed databases of both builds. Slack is the
flow's own final report, at the slow corner for setup and the fast one for
hold.

================= =========== ============ =========== ============
Figure            Slice       Slice, trial Top         Top, trial
================= =========== ============ =========== ============
Cells             40,752      38,655       42,807      38,167
Hold buffers      4,073       1,885        9,640       4,805
Setup WNS (ps)    +67.4       +64.2        +52.7       +32.8
Hold WNS (ps)     +10.8       +5.6         +8.8        +1.8
================= =========== ============ =========== ============

3. Decision
===========

The trial is not taken. It removes half the hold buffers, but leaves the
top 1.8 ps of hold slack in the flow, where flat timing reads a block 4 to 6
ps worse than alone, and takes 20 ps of setup slack from the top, which
revision B0 needs for its 1.25 ns without changes. The hold buffers of the
port registers follow from the skew between the port budgets' reference
latency and the port registers' clock. Cutting them needs a tree that clocks
the CHI and crossbar registers nearer that latency, and this was not tried.
The signoff timing of the trial was not run.

4. Hold path of a port register
===============================

``scripts/hold_paths.tcl`` reports, on the routed top of release 1.0
(commit 3d56101), the hold path into a CHI input register and the hold
paths between registers of ``u_chi_rn``, in the final stage's constraints at
the fast corner. The layout tool ran it from the project's root, with
``BUILD_DIR`` set to ``build/bpa_top`` and four threads.

The table gives the two kinds of path.

================================ ================= ======================
Figure (ps)                      CHI input         Register pair
                                 rxsnp_flit[31]    g_slot[1].data_q[40]
                                                   to fill_data_q[40]
================================ ================= ======================
Launch clock arrival, early      283.2
Capture clock arrival, late      335.8
Reconvergence credit             0.0               41.3 and 48.3
Data delay to the register       77.1
Hold slack                       +8.8              +19.3
================================ ================= ======================

The port budgets launch an input at the clock arrival of a reference
register of the block (``u_cfg_decoder.slice_rsp_data_q[61]`` here), and
capture it at the port register. Both clocks run the same tree from the
``clk`` pin, but the launch takes its early delays and the capture its late
ones. Between two registers the timer gives back that difference on their
common path as reconvergence pessimism, 41 to 48 ps on the pairs above. A
delay set against a reference pin gets no such credit, so every input bit
makes up the whole 52.7 ps between the two arrivals, with the 8 ps
uncertainty and 7.6 ps hold time, by delay of its own. The locked budgets
allow no minimum input delay above 0 ns.

The gap between the two arrivals is thus the difference between the early
and late delays of the whole tree, whose insertion delay is 308 ps at the
fast corner and 515 ps at the slow one, plus the skew between the two
registers. The credit that register pairs get, 41 to 48 ps, shows the size
of the first part. Moving the port registers nearer the mean arrival would
remove only the skew part, while a shallower tree at the top would shrink
the first part in proportion. The slices are balanced against the top's
registers. The tree stage's latency report (``4_cts_latency.rpt``) reaches
the slices' clock pins at 258 ps at the slow corner, and their registers
lie another 267 ps inside, where the top's registers end at 515 to 565 ps.
A shallower tree must therefore reach the slices' pins earlier as well, and
the slices' own 267 ps bounds how far the top's registers can come in.
Neither change was tried, and the kind stays larger than its function
needs.
