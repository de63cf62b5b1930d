.. ======================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ======================================================================

===============================
Paulownia-BPA integration notes
===============================

1. Scope
========

These notes are for the engineer who places ``bpa_top`` in the chip. The
block holds four copies of the hardened slice ``bpa_slice``, and both are
delivered in revisions A0 and B0. A0 is laid out from synthesis at both
levels and runs ``clk`` at 1.30 ns, and B0 runs it at 1.25 ns after timing
ECO rounds on the routed A0 databases ("Paulownia-BPA specification",
section 14). Revision C0, the 900 MHz grade built again from synthesis, is
given in section 11.

Figures come from the files and runs named beside them. The A0 and B0
figures are those of the sign-off runs S43 (slice, A0), T43 (top, A0), S44
(slice, B0) and T44 (top, B0) on the layouts built from commit 6f74591,
recorded in ``runs/a0_mends.rst``. The C0
figures of section 11 come from the C0 layouts of commit 96f7edd and their
sign-off runs S41 and T39 (``runs/c0_mends.rst``). Built again from
commit 7e51bf9, C0 gives the same cells and timing, and its runs S45 and
T45 passed (``runs/a0_mends.rst``).

2. Deliverables
===============

``make handoff`` writes one folder for each level and revision under
``build/handoff``, named ``bpa_slice_a0``, ``bpa_slice_b0``, ``bpa_top_a0``
and ``bpa_top_b0``. Every folder ends in ``manifest.csv``, which gives each
file's sha256, size, the make target that made it, its source and the
commit of the tree, marked ``-dirty`` when the tree had changes. The files
of a folder are listed below, with ``<block>`` for ``bpa_slice`` or
``bpa_top``.

================================== =====================================================================
File                               Content
================================== =====================================================================
``<block>.odb``, ``<block>.def``   Routed database and its DEF
``<block>.gds``                    Layout, with the kit's cells as instances and the SRAMs as empty cells
``<block>.lef``                    Abstract, with its obstructions clipped to the outline
``<block>_<corner>.lib``           Timing view of the slow, typical and fast corner
``<block>.v``                      Netlist without taps and fill
``<block>_physical.v``             Netlist with taps, fill and supply pins
``bpa_slice_<corner>.spef``        Slice parasitics of the slow, typical and fast corner
``bpa_top.spef``                   Top parasitics, one file for both timed corners
``sdc/<mode>.sdc``                 Constraints of each mode, resolved on the routed database
``eco/``                           In B0, the ECO scripts, each round's change report, the netlist proof
``manifest.csv``                   Hash, size, make target, source and commit of every file
================================== =====================================================================

The kit has one set of extraction rules, so the slice's three SPEF files are
the same parasitics under three names. The top writes one SPEF, which serves
the slow and the fast corner, and no typical one. The slice's abstract goes
out only if it equals, byte for byte, the copy that the top read.

The top's files of A0 come from its final stage, which follows the routed
one. Flat timing of the routed top with its four slices lists every end of
the top under 3 ps of hold in any mode, and the stage puts a delay cell
ahead of each, routes the changed nets and extracts again
(``flow/eco/top_hold.tcl``, 175 cells in the present layout). The B0 top is
made from that database.

The timing views carry the functional mode alone, without the drive of the
inputs (``constraints/bpa_top/views.sdc``), so the chip times its own drivers
into them. The test modes are timed with the mode constraints.

3. Outline, orientation and pins
================================

The block is an L in a 517.320 x 258.660 um bounding box. The DMA engine
takes the notch, the northeast quarter from (258.660, 129.330) to
(517.320, 258.660) um. The DEF draws the die as a six-vertex polygon
("Paulownia-BPA floorplan", section 1). The block is delivered in
orientation N with the notch to the northeast, and its abstract names no
symmetry.

Each interface has its pins spread along one stretch of one edge. The table
gives the stretches from the B0 top's abstract
(``build/bpa_top_b0/bpa_top.lef``). The pins on the notch edges stand 0.1 um
inside them.

==================================== ============ ===== ==== ==========================================
Ports                                Edge         Layer Pins Stretch (um)
==================================== ============ ===== ==== ==========================================
``chi_*``                            South        M7    746  x 182.656 to 334.688, below ``u_slice1``
``rcy_*``                            Notch, west  M4    63   y 137.376 to 150.744
``rxq_*``                            Notch, west  M4    496  y 151.824 to 256.632
``dma_*``                            Notch, south M5    38   x 266.688 to 285.624
``cfg_*``                            West         M4    134  y 220.800 to 256.632
``clk``, ``rst_n``, ``scan_clk``     North        M5    3    x 166.848 to 169.464
``scan_en``, ``scan_in``             North        M5    37   x 170.496 to 213.048
``scan_out``                         North        M5    36   x 214.128 to 255.096
``test_mode``                        North        M5    1    x 256.608
==================================== ============ ===== ==== ==========================================

The slice's 514 signal pins stand near its northeast corner, 362 on M5 along
its north edge and 152 on M4 along its east edge
(``build/bpa_slice_b0/bpa_slice.lef``). The top places ``u_slice0`` and
``u_slice3`` in N and ``u_slice1`` and ``u_slice2`` in FN.

4. Layers and blockages
=======================

The slices use M1 to M6. The top routes signals on M2 to M7 and clocks on M4
to M7 (``flow/top/settings.tcl``), and over a slice only on M7. M8 and M9
carry the supply mesh and no signal. The CHI wires cross ``u_slice1`` on M7
from the south edge to their port registers in the band.

The top's supply straps are given below, from ``flow/top/settings.tcl``.
Each pitch holds one VDD and one VSS strap.

====== ========== ============ ========== ========= =========================
Layer  Width (um) Spacing (um) Pitch (um) Direction Extent
====== ========== ============ ========== ========= =========================
M5     0.12       0.072        5.4        V         Top area, not the slices
M6     0.288      0.096        5.4        H         Top area, not the slices
M7     0.288      0.288        5.4        V         Whole L
M8     2.0        1.0          6.0        H         Whole L
M9     2.0        1.0          6.0        V         Whole L
====== ========== ============ ========== ========= =========================

Between the 2.0 um straps of M8 and M9 the layout leaves gaps of 1.0 um. In
the DEF the straps stop at the notch edges, so the notch holds no supply
metal of the block. The abstract ``bpa_top.lef`` is the 517.320 x 258.660 um
box with its obstructions cut to the L, two rectangles on every layer from
the wells to Pad, so that the notch is free for the DMA engine. M8 and M9 are
obstructed over the whole L, because the block's straps fill them, and the
supply pins are the M9 straps themselves, where the bumps land.

Inside the block, placement is blocked over the slices, the two top SRAMs
with a 1.08 um halo, and the three channels between slices. M1 to M4 are
blocked in a 0.048 um strip along the slices' north and south edges
(``build/bpa_top_b0/6_final.def``).

5. Supply and IR drop
=====================

The block is fed on its M9 straps under the bump pads. Each rail has bumps
on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and VSS half a pitch off at
(50 + 50i, 50 + 50j) um, and each 25 um pad feeds the M9 straps of its net
under it (``scripts/outline.py``). The feed points, 1,694 for VDD and 1,320
for VSS, are listed in ``signoff/bpa_top.toml``. The top's M7 straps land on
the slices' M6 supply pins.

The static drop is limited to 3% per rail from the bumps to the cells, and
the levels share it ("Paulownia-BPA specification", section 12). Each level
is checked with the other taken as ideal, and the drops add. The table gives
each share and the measured drop.

================================= ====== ============== ==============
Path                              Share  A0 VDD / VSS   B0 VDD / VSS
================================= ====== ============== ==============
Slice, its pins to its cells      0.8%   0.67% / 0.72%  0.70% / 0.75%
Top, bumps to the slice pins      2.2%   1.51% / 1.67%  1.55% / 1.71%
================================= ====== ============== ==============

The figures are from the sign-off runs S43, S44, T43 and T44
(``runs/a0_mends.rst``). The top's worst drop in both rails lies at the
supply pins of ``u_slice1``. The worst drops of both levels added give a
bound of 2.18% (VDD) and 2.39% (VSS) at A0, and 2.24% and 2.46% at B0,
against the 3% limit. Each SRAM macro is counted at 3 mW. The power check
gives 85.0 mW for the slice at A0 and 86.9 mW at B0, and 359.5 mW and
367.6 mW for the top with its four slices, in the sustained workload.

6. Clocks
=========

The block has two clocks, ``clk`` (1.30 ns at A0, 1.25 ns at B0) and
``scan_clk`` (10 ns). The test clock mux ``u_clock_mux`` (``bpa_clock_mux``)
selects ``scan_clk`` when ``test_mode`` is 1, and its output clocks every
register of the top and the ``clk`` pin of each slice. ``test_mode`` is
static in every mode and changes only with the clocks stopped, so the two
clocks never meet (``constraints/bpa_top/flow.sdc``). The tester holds
``scan_clk`` low in the functional mode and ``clk`` low in the test modes.

The three modes below are the only ones ("Paulownia-BPA specification",
section 8).

========= ============= =========== ================= ==============
Mode      ``test_mode`` ``scan_en`` Register clock    Period (ns)
========= ============= =========== ================= ==============
func      0             0           ``clk``           1.30 or 1.25
shift     1             1           ``scan_clk``      10
capture   1             0           ``scan_clk``      10
========= ============= =========== ================= ==============

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin (``constraints/bpa_top/interface.sdc``). The
insertion delay below is that mean, and the port register skew is the
largest distance of a port register's clock from it. Both come from the
clocks check of the sign-off runs, in ``build/signoff/bpa_top/report.json``
(T43) and ``build/signoff/bpa_slice/report.json`` (S43).

=============================== ========================= =========================
Figure                          Top (T43)                 Slice (S43)
=============================== ========================= =========================
Insertion delay, ``clk``, SS    553.3 ps                  273.8 ps
Insertion delay, ``clk``, TT    404.0 ps                  203.8 ps
Insertion delay, ``clk``, FF    320.6 ps                  164.1 ps
Insertion delay, ``scan_clk``   550.3, 401.6, 318.6 ps    273.8, 203.8, 164.1 ps
Port register skew, SS          5.3 ps                    19.4 ps
Port register skew, TT          7.9 ps                    19.8 ps
Port register skew, FF          9.0 ps                    19.7 ps
Port registers, func            2,061                     994
Skew at the registers           15.7 ps                   28.7 ps
Clock-pin slew, TT              34.5 ps                   35.8 ps
=============================== ========================= =========================

The port register skew is held to 65 ps at A0 and 62.5 ps at B0. The B0
ECO added five hold buffers off the clock tree in the slice and resized two
cells of the top, none of them in the tree, so the B0 runs (S44 and T44, in
``build/signoff/bpa_slice_b0/report.json`` and
``build/signoff/bpa_top_b0/report.json``) give the same clock figures.

7. Reset
========

``rst_n`` is active low and asserts at once. It enters the two-stage
synchronizer ``u_reset_sync`` in ``clk``, whose output the top registers
once for its own logic and once for each slice. The internal reset ends at
most 5 ``clk`` edges after ``rst_n`` rises, and ``rst_n`` must be held low
for at least 4 ``clk`` edges ("Paulownia-BPA interface", section 4, and
the specification, section 9.1). While reset is asserted every ready, valid
and link credit output is low, and so are the CHI link activation outputs.

The path from ``rst_n`` to the synchronizer is bounded by one period and has
no hold check (``constraints/bpa_top/reset.sdc``). In test mode the
synchronizer is bypassed, and ``rst_n`` is a synchronous input timed like
the other ports.

A reset must follow a quiesce in normal use. Software disables every
enabled pool, which writes its line back, waits until ``STATUS.idle`` is 1,
and clears ``CTRL.link_enable``, which takes both link directions to STOP.
The reset then loses only the handles in the backing chains and the record
of outstanding DMA requests, and the DMA engine need not be reset with the
block. A reset without quiesce loses the lines that the slices held, so the
CHI home node must be reset together with the block (specification,
sections 9.3 and 9.4).

8. Test
=======

All flops except the two of the reset synchronizer are scan flops, in 36
chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. The spare flops of the
spare cell groups, 79 in each slice and 97 in the top at B0 and those of
section 11.4 at C0, are scan flops with every input tied and stay off the
chains. Slice ``u_slice<k>`` carries chains 8k to 8k+7, and the top carries
chains 32 to 35. Shift runs on ``scan_clk`` with ``scan_en`` at 1, and
``scan_en`` is also the test enable of every clock gate, which opens them
all during shift.

The chain lengths below are from the scan shift bench of ``make
checks-top`` on the A0 netlist built from commit 6f74591
(``build/bpa_top/scan_shift/sim.log``), which shifted a pattern through all
36 chains, 44,356 flops in all. An inverting chain returns the complement of
what it was given.

=================================== ========== ==========
Chains                              Flops      Inverting
=================================== ========== ==========
8k in ``u_slice<k>``                1,138      no
8k+1 to 8k+7 in ``u_slice<k>``      1,139      yes
32 to 35 in the top                 1,978      no
=================================== ========== ==========

In the shift and capture modes the tester drives and samples every port a
fifth of the ``scan_clk`` period, 2.0 ns, outside the block, with 300 ps of
setup uncertainty (``constraints/bpa_top/test_interface.sdc``). The A0 and
B0 tops leave +5.12 ns of setup and +8.8 ps of hold in those modes.

8.1 Scan enable timing
----------------------

``scan_en`` reaches the SE pins of the scan flops and clock gates of both
levels without a register. The tester holds it at 1 while shifting and at 0
for the capture edge, and changes it after a ``scan_clk`` edge within the
budget of the other test ports. The ``func`` and ``shift`` modes hold it at
0 and 1. The ``capture`` mode takes it from the tester instead, 2.0 ns
outside the block at the top and 650 ps at A0 or 625 ps at B0 outside the
slice (``constraints/bpa_slice/interface.sdc``), so that its fall before the
capture edge and its rise after it are each timed in one ``scan_clk``
period. The slice keeps its functional split in the test modes, and the
top and flat timing hold the tester's 2.0 ns against the whole path from
the block's port. The layout timed ``scan_en`` as a free input on ``clk``
with a fifth of the period outside, 260 ps at A0 and 250 ps at B0
(``constraints/bpa_top/flow.sdc``), and repaired its hold with buffers on
its tree. These serve ``scan_clk`` as well, because both clocks reach the
registers through the same tree behind the test clock mux.

The table gives the worst slack of ``scan_en`` at the SE pins of the scan
flops in capture mode, by the edge at the pin, on the routed A0 and B0
layouts built from commit 6f74591. The figures are from
``scripts/scan_enable_timing.tcl`` in the layout tool, on the routed
databases of the slice and the top and on the routed netlists and
parasitics that flat timing reads. The parasitics are read before the
constraints, so that the port budgets take their reference register from
the routed clock arrivals. The top's rows cover its own 7,912 scan flops,
and the flat rows all 44,356 from the block's port.

================ ======= ========== ========== ========== ==========
Level            Corner  Setup,     Setup,     Hold,      Hold,
                         rise (ps)  fall (ps)  rise (ps)  fall (ps)
================ ======= ========== ========== ========== ==========
Slice, A0        SS      +8,644.1   +8,636.5   +57.6      +31.1
Slice, A0        TT      +8,758.0   +8,747.1   +36.7      +20.8
Slice, A0        FF      +8,808.1   +8,796.6   +25.2      +13.1
Slice, B0        SS      +8,669.0   +8,661.4   +57.6      +31.1
Slice, B0        TT      +8,782.9   +8,772.0   +36.7      +20.8
Slice, B0        FF      +8,833.0   +8,821.6   +25.2      +13.2
Top, A0 and B0   SS      +6,936.9   +6,921.7   +83.6      +85.8
Top, A0 and B0   TT      +7,175.4   +7,156.9   +50.5      +51.4
Top, A0 and B0   FF      +7,310.2   +7,290.4   +34.9      +30.4
Flat, A0 and B0  SS      +6,896.7   +6,860.5   +51.9      +54.1
Flat, A0 and B0  FF      +7,240.8   +7,217.0   +28.6      +24.1
================ ======= ========== ========== ========== ==========

Every row is met, and hold is the margin that counts. In the slice the
fall, which starts the capture cycle, is the worse edge in hold at every
corner, at ``u_ingress.beat_data[121]``. At the top and flat the worst pin
is an entry of a crossbar pop queue at every corner. The top and flat
figures are the same at both revisions, which share the test clock and its
budgets, and the slice gains in setup at B0 the 25 ps that its budget
outside gives up. The clock gates' test enables keep at least +81.4 ps of
hold in the slice and +148.1 ps at the top, and the slices' ``scan_en``
pins, which the top times through the slices' timing views, +159.9 ps.

On the layouts of release 1.0 the sign-off runs (``signoff run ...
--only slack``) timed the same pins within 2.3 ps in hold and 8 ps in setup
of this script. Their capture figures stay those of shift, because no path
of ``scan_en`` is the worst of the mode, and the timer times the scan paths
in every mode whatever the value of ``scan_en``.

9. Port budgets
===============

Each port is given a time outside the block, and the block keeps the period
less that time and the 39 ps setup uncertainty. B0 keeps the A0 times
outside the block for the functional interfaces, so their paths inside the
top lose the 50 ps that the period loses. In the mode constraints every
output is loaded with 4 fF, every input is driven by a
``BUFx2_ASAP7_75t_R``, and every minimum delay is 0. The table gives the
top's budgets from ``constraints/bpa_top/interface.sdc`` and
``constraints/bpa_top_b0/interface.sdc``.

============================================= ============== ============== ============== ==============
Ports                                         Outside, A0    Inside, A0     Outside, B0    Inside, B0
============================================= ============== ============== ============== ==============
``chi_*``                                     680 ps         581 ps         680 ps         531 ps
``rxq_*``, ``rcy_*``, ``dma_*``               500 ps         761 ps         500 ps         711 ps
``cfg_*``                                     625 ps         636 ps         625 ps         586 ps
``scan_in``, ``scan_en``, ``scan_out``, func  260 ps         1,001 ps       250 ps         961 ps
Every port, shift and capture                 2,000 ps       7,700 ps       2,000 ps       7,700 ps
``rst_n`` to the synchronizer, func           none           1,300 ps       none           1,250 ps
============================================= ============== ============== ============== ==============

The slice's ports follow the same rule against the top's port registers, as
given in ``constraints/bpa_slice/interface.sdc`` and
``constraints/bpa_slice_b0/interface.sdc``.

============================ ============== ================ ============== ================
Slice ports                  Outside, A0    Inside, A0       Outside, B0    Inside, B0
============================ ============== ================ ============== ================
Every port but ``rst_n``     650 ps         611 ps           625 ps         586 ps
``rst_n`` to the outputs     250 ps         361 ps           250 ps         336 ps
``rst_n`` to the registers   250 ps         1,011 ps         250 ps         961 ps
============================ ============== ================ ============== ================

The slice gates every ready and valid output with ``rst_n``, so its path to
an output has no register, and the top registers each slice's reset at the
slice's pin corner.

10. Typical-only SRAM views
===========================

The kit gives its SRAM macros a timing view at the typical corner only, and
every corner reads it with 10% more delay late and 10% less early
(``constraints/bpa_top/derates.sdc``, ``constraints/bpa_slice/derates.sdc``),
and with 10% more setup and hold time at the macros' inputs
(``constraints/sram``). The constraints of every revision read both parts
in every mode, the layout's own included. The following rest on those views
and are estimates.

- Every path into or out of the 48 line and backing SRAMs of the slices and
  the staging and descriptor SRAMs of the top, at every corner. The line
  read takes 218 ps at typical and 240 ps with the derate.
- The hold at the inputs of the SRAMs, which need 50 ps in the views and
  55 ps with the derate.
- The workload power, 85.0 mW of the slice at A0 and 86.9 mW at B0, most
  of it in the macros, and the IR drop, which counts each macro at 3 mW.

The SRAMs have no layout in the kit, and they stand as empty cells in the
GDS. Their simulation models in ``sim/macros`` are the project's own,
written from the pins of the Liberty files.

11. Revision C0
===============

C0 is the 900 MHz grade. It runs ``clk`` at 1.111 ns and is built again
from synthesis at both levels with A0's function and the descriptor
reserved-bit check ("Paulownia-BPA specification", sections 16.1 and 16.9).
Its ports and test modes are those of A0, except that a ``DESC`` write with
any of bits 63:49 set is answered with status 2 and the header alone, and
neither the descriptor nor the pool's settings change ("Paulownia-BPA
interface", section 6.2). A driver that sees status 2 writes the descriptor
again with the bits clear. The outline, the pin edges and stretches of
section 3 and the layers and blockages of section 4 stay. The places of the
slice's pins along their stretches are set again by the C0 slice's own pin
placement, so the C0 top is built and timed with the C0 slice's abstract
and timing views, and the C0 files of the two levels go together. ``make
handoff`` writes them to ``build/handoff/bpa_slice_c0`` and ``bpa_top_c0``
with the files of section 2, and the top's files come from its routed stage
(``6_final``, section 11.3).

11.1 Port timing at 900 MHz
---------------------------

The times outside the top's ports stay those of A0, and the top keeps the
1.111 ns period less them and the 39 ps setup uncertainty. The table gives
the top's budgets from ``constraints/bpa_top_c0/interface.sdc``, which
counts from the mean clock arrival at the top's registers as in section 9.

============================================= ============== ==============
Ports                                         Outside, C0    Inside, C0
============================================= ============== ==============
``chi_*``                                     680 ps         392 ps
``rxq_*``, ``rcy_*``, ``dma_*``               500 ps         572 ps
``cfg_*``                                     625 ps         447 ps
``scan_in``, ``scan_en``, ``scan_out``, func  222 ps         850 ps
Every port, shift and capture                 2,000 ps       7,700 ps
``rst_n`` to the synchronizer, func           none           1,111 ps
============================================= ============== ==============

The inside times of the functional ports include the 5% derate of the port
register's own clock path, about 27.5 ps at the top's insertion, so a CHI
path has about 365 ps for its clock-to-output, wire and setup inside the
top ("Paulownia-BPA specification", section 16.2). The slice's ports take
555 ps outside and 517 ps inside, and ``rst_n`` 250 ps outside with 267 ps
to the slice's outputs (``constraints/bpa_slice_c0/interface.sdc``).

11.2 Clock pin arrival
----------------------

The table gives the mean clock arrival at the registers of each C0 level
from its clock pin, late at SS and early at FF, from ``make clock-latency``
on the routed C0 levels. The top's registers wait for the slices' as at A0
("Paulownia-BPA floorplan", section 7.1), and its tree is the tree
builder's own (floorplan, section 9.3).

=============================== ============== ==============
Mean arrival                    SS (ps)        FF (ps)
=============================== ============== ==============
Top registers                   538.8          264.3
Top: slice clock pins           229.8          112.8
Slice registers, from its pin   292.7          148.6
=============================== ============== ==============

11.3 Hold ECO of the top
------------------------

Flat timing of the routed C0 top with its four slices takes the top's port
budgets from the mean arrival of every register, the slices' ones among
them, so an end of the top can miss hold there while the top's own timing
passes. The ECO stage ``flow/eco/top_hold.tcl`` puts a delay cell ahead of
each top end that flat timing lists under 3 ps of hold, on the routed
database, routes the changed nets again, and its netlist is proven equal
to the routed one that it read (``make equiv-eco-top-c0``). The present
layout has no such end, and the stage changes none of its 40,197
instances, so it stands outside the build (``make eco-top-c0``) and the
top's files come from ``6_final``.

11.4 Spare cells
----------------

C0 places its spare groups during placement, with the seven cells of a B0
group ("Paulownia-BPA floorplan", section 8.1). None is used yet. Each slice
holds 95 groups and the top 99, and ``spares.txt`` in each hand-off folder
lists every spare cell with its master. The table gives the cells of each
level ("Paulownia-BPA floorplan", section 9.2).

====== ============ ====== ==================
Level  Pitch        Groups Spare cells, left
====== ============ ====== ==================
Slice  11.88 um     95     665
Top    17.28 um     99     693
====== ============ ====== ==================

12. Open items
==============

The items below are open, and each stands in ``signoff/pending``.

- The chip's share of the supply drop ahead of the bumps is not set. The 3%
  of section 5 is spent from the bumps to the cells.
- The top's flops are clocked 589.7 ps after the ``clk`` pin at SS, above
  the aim of 400 ps, since they are balanced against the slices' flops
  ("Paulownia-BPA floorplan", section 7.1). The trunk from the clock mux to
  the slices is the tree builder's.
- The hold buffers at the CHI input registers still make up a gap of 51 ps
  at FF between the port budgets' early launch and the registers' late
  capture, where the reference-pin launch gets no reconvergence credit
  (``runs/hold_repair.rst``, section 4, and 50.6 ps on the A0 top of
  commit 6f74591). The A0 top holds 3,191 hold buffers, 8.4% of its cell
  area (``make cell-kinds``).
- Every figure through an SRAM rests on the typical-only views (section 10).
