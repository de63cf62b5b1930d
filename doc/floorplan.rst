.. ======================================================================
.. floorplan.rst
.. Outline, channels and track counts of the top
.. ======================================================================

==============================
Paulownia-BPA floorplan
==============================

1. Outline
==========

The die is an L. It is a 2:1 box (W = 2H) from which the northeast quarter is
removed for the packet DMA engine, and it is drawn as a six-vertex polygon.
Four copies of the hardened slice fill the L. The south row holds
``u_slice0`` at the west end (N), ``u_slice1`` (FN) and ``u_slice2`` (FN),
with plain channels of width c between them. ``u_slice3`` (N) sits above
``u_slice0`` across a plain channel. Above the south row, from x = w to the
east edge, a band of height b runs under the top region and under the notch.
A north strip of 2b - c remains above ``u_slice3``. The top region is the rest
of the north row, between ``u_slice3`` and the notch, and its southeast corner
is the inner corner of the L. The band, the strip and the top region are top
area, not channels between slices.

The slice's frame is derived from its own synthesis (section 2), and the top
takes the frame from the slice's floorplan and fits the die around it. The
outline below is the one in force, around the slice at 48 pools. It was
fixed with the first RTL of revision A0, and later changes of the RTL keep it.

========================= ================== =====================================
Quantity                  Value (um)         Relation
========================= ================== =====================================
Die W x H                 517.320 x 258.660  W = 2H, L area 100,357 um\ :sup:`2`
Slice w x h               164.808 x 103.680  17,087 um\ :sup:`2`
Channels c (south row)    11.448             3w + 2c = W, at most 12
Channel under u_slice3    11.424             c less 24 nm, at most 12
Band b                    25.650             H = 2h + 2b
North strip               39.876             2b - c
Inner corner              (258.660, 129.330) (W/2, H/2)
========================= ================== =====================================

2. Derivation
=============

2.1 Slice area
--------------

A slice holds eight line SRAMs (fakeregfile_64x64, 8.36 x 28.0 um) and four
backing SRAMs (fakeram_256x64, 16.72 x 42.0 um), 4,681.6 um\ :sup:`2` in all.
Its area is the macro area plus the standard-cell area at 53% utilization,
where utilization is the cell area over the slice area that the SRAMs leave.
Hold buffers on the SRAM inputs and the growth from scan to routing lie inside
the remaining 47%.

The slice flow takes the cell area of the synthesized slice, multiplies it by
a growth factor of 1.30 for scan flops, the scan enable tree, repair and hold
buffers, the clock tree and sizing (measured from synthesis to routing in
run S5), and sizes the slice for 53% of the remaining area. When the frame
was fixed, the slice at 48 pools had 5,127.8 um\ :sup:`2` of cells at
synthesis, so the target was 17,259 um\ :sup:`2`, and the frame on the grid
below is 164.808 x 103.680 um. Its cells filled 41.3% of the free area at
synthesis, 49.2% placed and 53.1% routed (run S6). The flow keeps that frame
(``flow/slice/settings.tcl``) and reports the frame that the present netlist
gives beside it.

The top reads that frame from the slice's floorplan DEF, or from the slice's
abstract when no floorplan exists, so the top's frame always equals the real
slice. Only before the slice has a floorplan is the frame sized from the
area, by the same rule.

The picture below, drawn by ``make picture-slice``, shows the routed A0
slice built from commit 383f064, with the mended RTL. It is drawn from the
final DEF without the routing. Logic cells are green and the
SRAMs yellow, each with its short name (``u_line[3]`` stands for
``u_line.g_column[3].u_ram.u_macro``). The bars outside the north and east
edges mark the stretch of each pin group, and ``rst_n`` and ``scan_en`` lie
among the north interface pins.

.. image:: img/bpa_slice.png
   :alt: Placed cells and the twelve SRAMs of the routed bpa_slice, with its pin groups

2.2 Equations
-------------

With a slice of area A, the conditions 3w + 2c = W, W = 2H and
H = 2h + 2b give

.. math::

   4h^2 + (4b - 2c)\,h - 3A = 0

The slice flow solves this for h, and both levels move the result onto the
grid below. With w and h fixed by the slice, the top chooses the die width W
on its grid for which c is at most 12 um, lies on the M5 half pitch, and b is
at least 24 um and as small as possible. For the slice at 48 pools,
3w = 494.424 um, and the first W on the 1.08 um grid that gives a channel of
at least 11 um is 517.320 um, so c = 11.448 um and b = 25.650 um.

2.3 Grid
--------

The following conditions put every copy of the slice on the top's tracks and
the core on whole rows and sites.

========================= ========================================= ==============================
Quantity                  Condition                                 Reason
========================= ========================================= ==============================
h                         multiple of 2.16 um                       8 rows of 0.27 um, 45 M4 tracks
w                         0.216 um plus a multiple of 0.432 um      whole sites, M5 pins on track when mirrored
c (south row)             24 nm off the 48 nm M5 pitch              M5 pins of the FN copies on track
c (under u_slice3)        multiple of 48 nm                         M4 pins of u_slice3 on track
H                         multiple of 0.54 um                       inner corner on a row edge
========================= ========================================= ==============================

A mirrored copy keeps its M5 pins on the top's tracks only if w and c both lie
24 nm off the 48 nm pitch: a slice pin at local x lands at x0 + w - x.

3. Track count
==============

3.1 Method
----------

Every channel, the band and the strip is held to 70% of the tracks that run
along it, counted at the first floorplan. The count takes the routing-direction
tracks of each layer that may run there: M2, M4 and M6 in a horizontal region,
M3, M5 and M7 in a vertical one, and M7 alone over a slice, because the slices
own M1 to M6 and M8 and M9 carry power. M1 holds cell pins only. One M2 track
of the seven in a row lies on the rail, and each power strap takes the tracks
closer than one pitch to its edges.

The wires that must pass the most loaded cut of each region are as follows.

========================= ====================================================================
Region                    Wires
========================= ====================================================================
Channel u_slice0/u_slice1 East pins of ``u_slice0`` and the west-facing pins of ``u_slice1``
Channel u_slice1/u_slice2 West-facing pins of ``u_slice2``
Channel u_slice0/u_slice3 North pins of ``u_slice0``
Band at the inner corner  All pins of ``u_slice2``, the CHI pins east of x = W/2, the ``dma_`` port
North strip               North pins of ``u_slice3``, the ``cfg_`` port
CHI over u_slice1 (M7)    The ``chi_`` port
========================= ====================================================================

A slice has 514 signal pins, of which 360 (70%) lie on its north edge and
154 (30%) on its east edge, all near its northeast corner. The east edge
carries the fill data and refill requests, the north edge the rest. The top
has 746 ``chi_``, 38 ``dma_`` and 134 ``cfg_`` port bits. The CHI pins span
150 um in the middle of ``u_slice1``'s width, half of them east of the inner
corner.
The routed slice has 362 north and 152 east pins by its floorplan check,
two more on the north edge than this count, which the table below keeps.

3.2 Result
----------

The table gives the count at b = 25.65 um with the power grid of section 6.

========================= ======== ====================== ====== ===== ======
Region                    Cut (um) Layers and tracks      Tracks Wires Share
========================= ======== ====================== ====== ===== ======
Channel u_slice0/u_slice1 11.45    M3 318, M5 226, M7 133 677    308   45.5 %
Channel u_slice1/u_slice2 11.45    M3 318, M5 223, M7 142 683    154   22.5 %
Channel u_slice0/u_slice3 11.42    M2 254, M4 238, M6 158 650    360   55.4 %
Band at the inner corner  25.65    M2 570, M4 534, M6 360 1464   925   63.2 %
North strip               39.88    M2 886, M4 830, M6 553 2269   494   21.8 %
CHI over u_slice1 (M7)    150.00   M7 2063                2063   746   36.2 %
========================= ======== ====================== ====== ===== ======

The band is the fullest region. With the slice frame fixed, b follows from
the die width and cannot be raised alone, so the count is a check: a band over
70% must be cured by a flatter slice (the slice flow's band term). At 48
pools the band holds 925 wires on 1,464 tracks.

The count takes only the wires that the interfaces force through a region.
Global routing showed that the top logic adds to them as it spreads: with
top cells over the band above ``u_slice2``, 1,696 nets crossed the band east
of ``u_slice1``, against 1,684 tracks. Placement therefore holds the band
above ``u_slice2`` to 15% density, which leaves it mainly to the cells at
``u_slice2``'s pins, and the route then closed without overflow. On the
frozen outline the band also overflowed just west of the inner corner (up to
179% in one global-routing pass), so the limit now starts 30 um west of the
corner, and the recycle and DMA pins stand 8 um clear of it (run T5). The
channel under ``u_slice3`` is held to 20% for the same reason at its mouth
into the band (run T4). The band's load does not depend on
the pin split, since the whole of ``u_slice2``'s interface crosses it. The
split moves load between the two channels at ``u_slice0``: at 60% north the
channel u_slice0/u_slice1 reaches 56%, and at 80% north the channel under
``u_slice3`` reaches 60%. The split of 70% keeps both under 58%.

3.3 Rerunning
-------------

``scripts/outline.py`` prints the outline and the table, ``--rst`` prints the
table as above, and ``--tcl flow/top/outline.tcl`` writes the outline that the
flow reads. It reads the slice frame from ``build/bpa_slice/1_floorplan.def``,
else from ``build/bpa_slice/bpa_slice.lef`` (``--slice`` names another file,
``--plan`` sizes the frame from the area), and warns when the two disagree.
It exits with 1 if a region is over 70%. ``scripts/check_floorplan``
repeats the count on the geometry of a placed DEF.

4. Macros and keep-outs
=======================

The macros are placed as follows. FN is written MY in the layout database.

============================= ================ ================== ============
Instance                      Master           Origin (um)        Orientation
============================= ================ ================== ============
u_slice0                      bpa_slice        (0, 0)             N
u_slice1                      bpa_slice        (176.256, 0)       FN
u_slice2                      bpa_slice        (352.512, 0)       FN
u_slice3                      bpa_slice        (0, 115.104)       N
u_stage_buf.u_ram.u_macro     fakeram7_64x256  (224.330, 130.416) N
u_desc_table.u_ram.u_macro    fakeram_256x64   (240.860, 179.376) N
============================= ================ ================== ============

The staging buffer sits on the band at the inner corner and the descriptor
table above it, both 1.08 um from the notch. Their pins lie on their west
edges on M4, so they face the top logic. Their obstructions cover M1 to M4,
so the ``rxq_`` and ``rcy_`` wires from the notch edge pass over them on M6.

Every macro has a placement blockage over it and a 1.08 um halo around it, and
the rows under it and its halo are cut, so no standard cell lands over a
slice. The three plain channels between slices carry wires only and are
blocked for placement too, with their taps and row slivers removed. Left open, they drew
2,375 CHI cells toward the pins below ``u_slice1``, and 1,132 nets then had
to cross the channel between ``u_slice1`` and ``u_slice2`` on 666 tracks. Rows under the notch stop one row short of the notch edge, because the
power grid leaves out a rail that lies on that edge.

5. Pins
=======

Each interface has its pins spread evenly along one stretch of its edge.

=============================== =========== ====== ==========================================
Ports                           Edge        Layer  Stretch (um)
=============================== =========== ====== ==========================================
``chi_*``                       South       M7     x 182.7 to 334.7, below ``u_slice1``
``rcy_*``                       Notch west  M4     y 137.4 to 150.7, next to the inner corner
``rxq_*``                       Notch west  M4     y 151.8 to 256.6
``dma_*``                       Notch south M5     x 266.7 to 285.6, next to the inner corner
``cfg_*``                       West        M4     y 220.8 to 256.6, at the north strip
Clocks, reset, test and scan    North       M5     x 166.9 to 256.6, above the top region
=============================== =========== ====== ==========================================

The CHI pins lie on M7 because their wires cross ``u_slice1`` on that layer
to the port registers in the band. Every pin sits on a track of its layer and
clear of the power straps of that layer. A CHI pin under an M7 strap could
be left only sideways, and no layer runs sideways below a slice, so the CHI
stretch is one strap pair wider at each end to keep a span of 150 um.

6. Power grid
=============

The grid straps are given below. VDD and VSS straps come in pairs, one pair
each pitch.

====== ========== ========== ========= ===============================================
Layer  Width (um) Pitch (um) Direction Extent
====== ========== ========== ========= ===============================================
M1, M2 0.018      0.54       H         Rails of the top rows
M5     0.12       5.4        V         Top area, stops at the slices
M6     0.288      5.4        H         Top area, stops at the slices
M7     0.288      5.4        V         Whole die, lands on the slices' M6 supply pins
M8     2.0        6.0        H         Whole die
M9     2.0        6.0        V         Whole die
====== ========== ========== ========= ===============================================

The vias from M6 to M7 and from M8 to M9 are held to cut pitches of 0.078 um
and 0.114 um, because the kit's default arrays break the cut spacing rules
above M6. The SRAMs' M4 supply pins meet the M5 straps.

7. Clock trees
===============

Both trees are built from LVT buffers, like the flops they clock, with a
BUFx16f at the root and BUFx4, BUFx8 and BUFx12f below it. Leaf clusters hold
at most 24 sinks within 40 um, with a target skew of 30 ps and a target slew
of 50 ps. Clock wires are estimated with the resistance and capacitance of
M5, where the trunks run, since the kit's default clock estimate is 51 ohm/um
against 19 on M5.

The slice's tree starts at its ``clk`` pin in the pin corner and is routed on
M4 to M6. The SRAM clock pins are taken off the net while the tree is built,
because the builder would otherwise give them a tree of their own, well ahead
of the flops. Each SRAM then gets a BUFx4 just outside its keep-out, level
with its clock pin, fed from the branch net of the leaf buffer nearest to the
pin. The line regfiles' buffers are fed two levels further up the tree. Their
inputs need 50 ps of hold and their read data has time to spare, so an early
clock there saves hold buffers.

The top's tree starts at the output of ``bpa_clock_mux``, which is placed
beside the ``clk`` and ``scan_clk`` pins, and is routed on M4 to M7. The
tree builder gives each clock pin a tree of its own down to the mux, two
buffers deep, so the tree stage replaces those by one BUFx12f port buffer
at each pin after the tree is built. Its sinks are the top's flops and the four
slices' ``clk`` pins, whose insertion delay the tree builder takes from the
slices' timing views, so the slices' flops are balanced against the top's.
The top's two SRAMs are treated as in the slice, each with a BUFx8 beside
its clock pin. When the SRAMs were hung directly on the leaf net of a
nearby flop instead, the SRAM's pin and the wire to it slowed that leaf's
edge to 94.5 ps at the typical corner.

7.1 Insertion delay
-------------------

The insertion delay that each level needs follows from the distance that
its trunk must cover and from the number of levels that fan out to its
leaves. The stage delays below are read from the routed trees of release
1.1 at SS.

================================================= ===========
Stage at SS                                       Delay (ps)
================================================= ===========
Clock port and wire to the first cell             9 to 20
Clock port buffer (BUFx12f) at the top            about 20
Clock mux (OA222x2), slow input                   50
BUFx16f driving about 120 um of trunk             45 to 55
Branch buffer (BUFx8, BUFx12f), up to 40 um       20 to 35
Leaf buffer with up to 24 flops                   40 to 48
================================================= ===========

In the slice, the ``clk`` pin lies on the north edge, 41 um from the pin
corner, and the farthest flop lies 227 um away in the southwest corner.
One trunk stage takes the clock 93 um to the middle of the flops. The
9,110 flops need 380 leaf buffers, and with a branching of four a stage
that is five branch levels, besides a level for the clock gates that
drive most of the registers. The least insertion is thus about
9 + 50 + 5 x 28 + 35 + 45 = 280 ps.

At the top, the mux stands 353 um from the farthest slice pin
(``u_slice2``), which takes three trunk stages, so the slice pins can be
reached at about 20 + 20 + 50 + 3 x 45 = 225 ps. The top's own 7,722 flops
of release 1.1 (7,914 with the request record of specification 5.2)
would need 322 leaves and five branch levels, about 325 ps from the pin.
Paths run between the slices' flops and the top's in both directions, so
the top's flops are balanced against the slices' and wait for them. The
least insertion of the top's flops is then the slice pins' arrival plus
the slice's own tree, about 225 + 280 = 505 ps. No placement of the clock
pins within the north stretch shortens the longest trunk by a stage: at
its east end the farthest slice pin is still 293 um away.

The table below gives the measured arrivals at SS (late) and FF (early)
from ``make clock-latency`` on the routed A0 levels of release 1.0 (commit
3d56101), of release 1.1, and of the present A0, built again with the
mended RTL (commit 6f74591).

=============================== ========= ========= ========= ========= ========= =========
Mean arrival (ps)               1.0, SS   1.1, SS   A0, SS    1.0, FF   1.1, FF   A0, FF
=============================== ========= ========= ========= ========= ========= =========
Slice flops, from the slice pin 291.1     289.4     298.5     146.9     145.7     150.6
Top: slice clock pins           260.6     236.9     266.6     117.7     117.6     132.6
Top: top flops                  561.2     550.2     589.7     267.5     275.2     288.2
Top: flop arrival spread        17.0      14.2      20.0      17.9      16.6      12.3
=============================== ========= ========= ========= ========= ========= =========

One port buffer in place of the two tree buffers ahead of the mux brought
the slice pins 24 ps and the top's flops 11 ps earlier at SS, while at FF
the top's flops came 7.7 ps later. The slice's tree lies within about 10
ps of its least insertion, and the top's flops lie 24 ps after the slices'
flops (236.9 + 289.4 = 526 ps in release 1.1, 266.6 + 298.5 = 565.1 ps in
the present A0), where the tree builder balanced them. A top below 400 ps at SS
would need a slice tree under 165 ps, which the slice's outline and pin
do not allow with these buffers.

8. Spare cells
==============

From revision B0 on, both levels carry groups of spare cells, so that a
later metal-only revision can change logic with new wiring alone. The B0
ECO round places them on free sites of the routed A0 layout, where no
macro, placement blockage or cell stands, and only the new cells move in
legalization. Every input of a spare cell is tied low and every output is
left open.

8.1 Group
---------

A group holds the cells below, all LVT and named ``spare_gNNN_KIND``. A
metal-only revision cannot change a threshold, so the spares take the
fastest flavour that lies outside the SLVT share. The kit has no
two-input mux, so the AOI22 serves for selection, with the group's
inverter on the select. Fractional sizes are kept out of the design, and
each cell is the smallest whole size of its kind, the weakest drive that
the layout uses.

========= ======================= ========== =====================================
Kind      Master                  Width (um) Use
========= ======================= ========== =====================================
flop      SDFHx1_ASAP7_75t_L      1.350      Register, off the scan chains
aoi       AOI22x1_ASAP7_75t_L     0.540      Selection, a mux with the inverter
nand      NAND2x1_ASAP7_75t_L     0.324      Logic
nor       NOR2x1_ASAP7_75t_L      0.324      Logic
buf       BUFx2_ASAP7_75t_L       0.270      Repeater, delay
inv       INVx1_ASAP7_75t_L       0.162      Logic, select of the mux
tie       TIELOx1_ASAP7_75t_L     0.162      Holds every input of the group low
Group     7 cells                 3.132      0.846 um\ :sup:`2` on one row height
========= ======================= ========== =====================================

The flop's CLK, D, SI and SE are tied like the gates' inputs, so it never
clocks, and the clock tree and the scan chains stay those of A0. The
spare cells are dont_touch. The scan shift check names each spare flop as
off the chains, and sign-off's frozen check excepts ``spare_*_flop``
from the logic and the clock tree, which would otherwise count them as
new registers.

8.2 Reach
---------

A connection of a metal-only fix takes a signal from the logic at a
register to a spare gate and brings the gate's output back to the register.
It adds one spare gate and two wires of up to the reach d, and costs
t(d) = g(d) + (g(d) - g(0)), where g(d) is the delay from a spare gate's
input to a flop's D pin through d um of wire. The second term is the wire
to the spare, taken as driven by an x1 gate as well.

The delay g(d) was measured with the timer on a test net in the routed A0
slice of release 1.1 at SS. A spare cell beside a register drove an estimated wire into
the D pin of an SDFHx1 at a distance d, with the kit's signal RC of
32.3 ohm/um and 0.173 fF/um. The table gives g(d) in ps and the slew at
the D pin for 30 um.

========= ===== ===== ===== ===== ===== ===== ==============
Kind      0 um  10 um 20 um 30 um 40 um 60 um Slew at 30 um
========= ===== ===== ===== ===== ===== ===== ==============
INVx1     15.8  35.7  51.3  66.6  81.7  109.4 108 ps
NAND2x1   24.6  43.1  58.7  74.4  89.1  116.7 115 ps
NOR2x1    21.6  41.7  57.7  73.1  87.6  114.4 111 ps
AOI22x1   35.6  53.7  69.4  84.9  100.2 126.1 123 ps
BUFx2     30.3  38.4  46.2  54.6  62.8  78.4  56 ps
========= ===== ===== ===== ===== ===== ===== ==============

The time that a connection can take is the setup slack of the registers'
data inputs at SS at 1.25 ns, read on the routed A0 layouts of release 1.1
with their own parasitics and the B0 constraints. The table gives it in ps.

========= =========== ====== =============== ======
Level     Data inputs Worst  5th percentile  Median
========= =========== ====== =============== ======
Slice     9,110       +54.9  +148.0          +387.5
Top       7,712       +43.1  +125.0          +241.5
========= =========== ====== =============== ======

The reach is the distance at which the slowest kind, the AOI22x1, takes
the slack that 95% of the top's registers have:
t(27) = 80.3 + 44.7 = 125 ps, so d = 27 um at both levels. In the slice
98% of the registers afford the same connection. A patch on one of the
remaining registers takes the nearest group, which lies at most 23.4 um
away in the slice and 19.1 um at the top (section 8.3), or moves logic off
the late path.

8.3 Pitch and count
-------------------

Each level's core is cut into square cells at its pitch from the core's
lower left corner. A group goes on the free sites nearest the centre of
each cell that holds rows, logic cells and room for the group. A point
lies at most one pitch from the centre of its cell (Manhattan), and the
rest of the reach must hold the group's offset from the centre and its
own extent, whose box measured up to 8.3 um in width and height together
in release 1.1.
The pitch is therefore at most about 18 um, and it is a whole number of
rows.

The slice takes 12.96 um (48 rows), at which a point inside the slice has
at least eight groups within the reach (section 8.4). The top takes
17.28 um (64 rows), the finest pitch that keeps its spare cells within 2%
of its cells: at 15.12 um it would have needed 136 groups, 2.55% of its
cells, in release 1.1.
The top's groups lie in its band, strip and top region, since the grid
cells over the slices, the SRAMs, the plain channels and the notch have no
rows.

The B0 round measures the distance from each register, at its A0 place,
to the far corner of the box around its nearest group, and fails if it
exceeds the reach. It also fails if the spare cells take more than 2% of
the level's cells or of its standard-cell area. The table gives the
figures of the B0 layouts built from commit 6f74591
(``reports/6_final.spares.rpt`` of each level).

============================== ================== ==================
Figure                         Slice              Top
============================== ================== ==================
Pitch                          12.96 um           17.28 um
Groups                         79                 97
Spare cells                    553                679
Share of the level's cells     1.419% of 38,976   1.757% of 38,642
Spare cell area                66.81 um\ :sup:`2` 82.03 um\ :sup:`2`
Share of standard-cell area    1.025%             1.444%
Farthest register from a group 23.44 um           19.06 um
============================== ================== ==================

8.4 Patches
-----------

A group offers five gates and a flop, so a patch of about 30 gates near one
spot needs five or six groups. On an unbounded grid a point has the groups
below within the reach, and within 35 um, at which the slowest connection
costs 149 ps. The figures are the fewest and the median over all points.

============ ========== ============= =============
Level        Pitch      Within 27 um  Within 35 um
============ ========== ============= =============
Slice        12.96 um   8, median 8   12, median 15
Top          17.28 um   4, median 5   8, median 8
============ ========== ============= =============

Such a patch is served within the reach at any point of the slice away
from its edges and SRAMs. At the top it takes four or five groups within
the reach and the rest within 35 um, a connection that 84% of the top's
registers afford. Along a level's edges and beside its macros fewer
groups lie within the reach. The table gives the registers by the groups
within the reach of each, as the B0 round measured them on the layouts of
the table above. Five groups or more lie within the reach of 86% of the
slice's registers and of 29% of the top's, and four or more of 96% and 82%.

=============== ===== ===== ===== ===== ===== ===== ===== ====== ========
Groups in reach 1     2     3     4     5     6     7     8      9 to 11
=============== ===== ===== ===== ===== ===== ===== ===== ====== ========
Slice           15    64    252   989   780   1,568 2,115 2,962  366
Top             0     497   935   4,163 2,164 144   11    0      0
=============== ===== ===== ===== ===== ===== ===== ===== ====== ========

9. Revision C0
==============

Revision C0 runs ``clk`` at 1.111 ns and is built again from synthesis at
both levels. It keeps the outline of section 1, the pin edges of section 5
and the macro places of section 4, since no C0 report called for a change.
The flow scripts are those of A0, with the few settings of ``flow/c0`` over
them. This section gives what C0 adds: the clock trunk, the slice grid, the
spare groups placed during placement and the slice's area budget.

9.1 Area budget
---------------

The slice's outline is fixed, and in the B1 slice of release 1.2 the cells
filled 52.8% of the area outside the SRAMs (6,549 of 12,405 um\ :sup:`2`).
The specification's 53% allows at most 55%, which leaves about
270 um\ :sup:`2` for setup repair, the extra hold buffers and the spare
groups together. Setup is repaired by threshold swap first, which costs no
area, and only then by sizing and buffering. The table gives the C0 slice's utilization after each stage, from
``scripts/check_floorplan`` on the stage DEFs. Placement is held to 53%
scaled by the growth to routing, and every later stage to 53% itself, each
within 2 points.

============== ==================== =========== =============================
Stage          Cells (um\ :sup:`2`) Utilization Check
============== ==================== =========== =============================
Placement      6,175                49.8%       48.9% +/- 2 wanted, passed
Clock tree     6,565                52.9%       53.0% +/- 2 wanted, passed
Routing        6,615                53.3%       53.0% +/- 2 wanted, passed
Final          6,615                53.3%       53.0% +/- 2 wanted, passed
============== ==================== =========== =============================

The routed slice holds 66 um\ :sup:`2` more than that B1 slice, within the
budget, and 1,616 hold buffers against the 2,036 allowed. Its spare groups
take 80.3 um\ :sup:`2` of that, and 3.3% of the slice's 39,269 cells are SLVT.
The flow repairs hold at the SRAMs' inputs against 7 ps more uncertainty
than elsewhere (``constraints/bpa_slice_c0/flow.sdc``), since their routes
lose about that much hold from the global routes to the routed slice.

9.2 Spare groups
----------------

C0 places its spare groups during placement, after the last legalization
and ahead of the clock tree, with the same query script and group as B0
(section 8). The spare flops are left off the scan chains, and the scan
shift check lists them. The repairs that follow leave the groups' tie nets
alone.

A shorter period shortens the reach that a connection can afford, and
keeping every register within a shorter reach takes more groups. The count
of each level is therefore set by the 2% limit on its cells and cell area,
at the finest pitch in whole row pairs that meets it. The table gives both
pitches tried at each level, from the placement stage's share check.

======== ========== ====== ============ ================ ============== ========
Level    Pitch (um) Groups Spare cells  Share of cells   Share of area  Result
======== ========== ====== ============ ================ ============== ========
Slice    11.34      105    735          2.029% of 36,223 1.437%         failed
Slice    11.88      95     665          1.842% of 36,098 1.301%         taken
Top      16.74      110    770          2.078% of 37,055 1.659%         failed
Top      17.28      99     693          1.819% of 38,108 1.457%         taken
======== ========== ====== ============ ================ ============== ========

The finer pitches were tried on the first C0 layouts, whose slice had A0's
M5 grid (section 9.4), and the taken ones are those of the routed C0
levels.

The reach follows from the cost t(d) of a connection in section 8.2, set
against the setup slack of the registers' data inputs at SS at 1.111 ns.
The slack was read on the routed C0 levels with their own parasitics by
``scripts/register_slack.tcl``. The table gives it in ps.

======== =========== ====== =============== ======
Level    Data inputs Worst  5th percentile  Median
======== =========== ====== =============== ======
Slice    9,111       +65.4  +145.8          +312.3
Top      7,904       +32.6  +100.1          +209.5
======== =========== ====== =============== ======

At the top, the AOI22x1 connection takes the slack of 95% of the registers,
100.1 ps, at d = 19.0 um, so the top's reach falls from 27 um at B0 to
19 um at C0. Its groups at 17.28 um leave no register farther than
18.85 um from a group, within that reach. The placement stage holds the
top's registers to 19.6 um, the reach from the slack of the first C0 top
(+102.0 ps at the 5th percentile). In the slice the 5th percentile of 145.8 ps would allow about 34 um,
and the slice keeps the 27 um of B0, within which its farthest register
lies at 15.71 um. The placement stage
fails if a register lies beyond its level's reach or the spare cells pass
2%. Ten of the top's data inputs have no timed path and are left out of
the table.

9.3 Clock trunk
---------------

The plan for C0 was a trunk of the project's own: one common run from the
clock mux to a split as late as the four slice clock pins allow, with the
top's own tree leaving at the split, so that every path between the top
and a slice would share the clock down to the split. A script found the
mux, the slice pins and the free row sites by query, took the site at which
the longest way to a slice pin is shortest and, of those, the one farthest
from the mux, and placed root buffers from the mux to that point. The tree
builder then built the tree below it. The table gives the trunk that it
found on the placed C0 top.

============================== ======================================
Item                           C0 top
============================== ======================================
Clock mux                      (166.59, 256.23) um
Split                          (213.41, 114.08) um, 189.0 um from the mux
Slice clock pins from split    67.7, 38.9, 158.2 and 162.0 um
Trunk buffers                  3 BUFx16f, at the mux, halfway, at the split
============================== ======================================

With the tree built only below the split, the builder gave the 14 clock
gates' branches trees of their own, unbalanced against the rest, and the
top's registers reached 783 ps at SS with 266 ps of negative hold slack
after the tree stage. Traced from the clock port through the planned
trunk, the builder kept it and built below it. Both trials were made on
the first C0 layouts, with A0's slice grid, and the routed top gave the
figures below, against the first C0 top with the builder's own tree. Clock arrivals are means at
SS from ``make clock-latency``, the credit is that of the worst
slice-to-top setup path from ``make clock-pessimism-c0``, and the slacks
are those of flat timing.

=================================== ================= =================
Figure                              Builder's tree    Planned trunk
=================================== ================= =================
Slice clock pins, mean (spread)     224.1 (12.3) ps   269.8 (3.3) ps
Top registers, mean                 531.7 ps          574.1 ps
Common pin, slice-to-top paths      clkbuf_2_0__f     clkbuf_trunk_2
Credit, worst slice-to-top path     28.3 ps           34.2 ps
Flat setup, func, worst             +9.0 ps           +15.6 ps
Flat setup, boundary                +73.1 ps          +58.0 ps
Flat hold, shift and capture        +0.6 ps           -6.8 ps
Top alone, setup                    +33.8 ps          +19.3 ps
=================================== ================= =================

The trunk moved the common point of the boundary paths to the split and
gained 5.9 ps of credit on them, but it added 46 ps to the slice pins and
42 ps to the top's registers, so the boundary paths lost 15 ps of slack.
The builder's own tree already shares its first two levels, down to
``clkbuf_2_0__f``, between all four slice pins and the top's registers.
The flat hold miss lies on ``rst_n`` into ``core_rst_n`` in the test
modes, where the flat view takes the port budget from a mean arrival that
holds the slices' earlier registers. C0 is therefore built with the
builder's tree, and no gain in clock pessimism is counted. The trunk stays
an open item (``top_planned_trunk``).

9.4 Slice power grid
--------------------

The slice draws about 93 mW at 1.111 ns, against 86.9 mW of the B1 slice
of release 1.2, whose VSS drop of 0.78% was expected to pass the limit of
0.8% at C0. The first C0 slice, with A0's grid, dropped 0.85% on VSS. Its
worst nodes were the ends of rows that stop at an SRAM's west edge, where
the rails run up to 4.9 um from the last M5 strap pair to the SRAM's clock
buffer. Across the slice the drop grew with the distance from the nearest strap, and the
M1 and M2 rails between the straps, 18 nm wide, carry most of it.

C0 therefore sets the M5 straps at half of A0's pitch, 2.7 um, with the
same width and offset, so that no rail runs more than 2.7 um from a strap.
The M6 straps and the feed points under the top's M7 straps stay, and the
top's grid is unchanged. The table gives the drop from the sign-off
command's IR check of each grid, at the C0 workload's power.

============== ============= ============= ======================================
M5 pitch       VDD drop      VSS drop      Worst VSS node
============== ============= ============= ======================================
5.4 um (A0)    0.781%        0.845%        clkbuf_sram_2 at (150.363, 69.12)
2.7 um (C0)    0.387%        0.440%        an SRAM's pin at (156.298, 57.12)
============== ============= ============= ======================================

The cost is in M5 tracks. A strap pair is 0.312 um wide and, with its
spacing, takes about 8 of the 48 nm M5 tracks. Across the slice's
164.808 um, 3,433 tracks, the 31 pairs of A0 take about 7% of them and the
61 pairs of C0 about 14%. The north pins keep off the tracks beside each
pair, as at A0. Global routing of the C0 slice left one gcell edge, at
the north edge among the pins, one track over its capacity of 30, where
the first C0 slice with A0's grid had two edges at their capacity, and
detailed routing left no violation.

10. Status
==========

The outline rests on the slice at 48 pools and is kept through later changes
of the RTL. The top is built with the routed slice's own abstract and timing
views. Before they exist, it makes its own from the placed slice, with an
early clock tree, and the figures that depend on them are estimates.
