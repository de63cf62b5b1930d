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

The outline below is the one in force. It rests on the slice area estimate of
section 2, so it is redone from the first synthesis of the complete slice and
frozen at RTL freeze.

========================= ================== =====================================
Quantity                  Value (um)         Relation
========================= ================== =====================================
Die W x H                 502.200 x 251.100  W = 2H, L area 94,577 um\ :sup:`2`
Slice w x h               160.056 x 101.520  16,249 um\ :sup:`2`
Channels c (south row)    11.016             3w + 2c = W, at most 12
Channel under u_slice3    10.992             c less 24 nm, at most 12
Band b                    24.030             H = 2h + 2b
North strip               37.068             2b - c
Inner corner              (251.100, 125.550) (W/2, H/2)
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

Until the slice is synthesized with its SRAMs, the cell area is taken from the
plan's first estimate of 16,100 um\ :sup:`2` per slice, which gives
6,051.8 um\ :sup:`2` of cells. The outline script switches to the synthesized
netlist by itself once that netlist instantiates all twelve SRAMs.

2.2 Equations
-------------

With a slice of area A, the conditions 3w + 2c = W, W = 2H and
H = 2h + 2b give

.. math::

   4h^2 + (4b - 2c)\,h - 3A = 0

At A = 16,100 um\ :sup:`2`, b = 24 um and c = 12 um this gives h = 101.2 um
and w = 159.1 um. The outline is then moved onto the grid below, and the
channel takes up the difference, so b stays at its chosen value.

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

3.2 Result
----------

The table gives the count at b = 24.03 um with the power grid of section 6.

========================= ======== ====================== ====== ===== ======
Region                    Cut (um) Layers and tracks      Tracks Wires Share
========================= ======== ====================== ====== ===== ======
Channel u_slice0/u_slice1 11.02    M3 305, M5 217, M7 154 676    308   45.6 %
Channel u_slice1/u_slice2 11.02    M3 305, M5 217, M7 154 676    154   22.8 %
Channel u_slice0/u_slice3 10.99    M2 244, M4 229, M6 151 624    360   57.7 %
Band at the inner corner  24.03    M2 534, M4 500, M6 325 1359   926   68.1 %
North strip               37.07    M2 824, M4 772, M6 509 2105   494   23.5 %
CHI over u_slice1 (M7)    150.00   M7 2100                2100   746   35.5 %
========================= ======== ====================== ====== ===== ======

The band is the fullest region, and it sets b. The script raises b by four rows
at a time until every region is within 70%, and 24.03 um (the first value on
the grid at or above 24 um) already holds. The band's load does not depend on
the pin split, since the whole of ``u_slice2``'s interface crosses it. The
split moves load between the two channels at ``u_slice0``: at 60% north the
channel u_slice0/u_slice1 reaches 56%, and at 80% north the channel under
``u_slice3`` reaches 60%. The split of 70% keeps both under 58%.

3.3 Rerunning
-------------

``scripts/outline.py`` prints the outline and the table, ``--rst`` prints the
table as above, and ``--tcl flow/top/outline.tcl`` writes the outline that the
flow reads. It exits with 1 if a region is over 70%. ``scripts/check_floorplan``
repeats the count on the geometry of a placed DEF.

4. Macros and keep-outs
=======================

The macros are placed as follows. FN is written MY in the layout database.

============================= ================ ================== ============
Instance                      Master           Origin (um)        Orientation
============================= ================ ================== ============
u_slice0                      bpa_slice        (0, 0)             N
u_slice1                      bpa_slice        (171.072, 0)       FN
u_slice2                      bpa_slice        (342.144, 0)       FN
u_slice3                      bpa_slice        (0, 112.512)       N
u_stage_buf.u_ram.u_macro     fakeram7_64x256  (216.770, 126.672) N
u_desc_table.u_ram.u_macro    fakeram_256x64   (233.300, 175.632) N
============================= ================ ================== ============

The staging buffer sits on the band at the inner corner and the descriptor
table above it, both 1.08 um from the notch. Their pins lie on their west
edges on M4, so they face the top logic. Their obstructions cover M1 to M4,
so the ``rxq_`` and ``rcy_`` wires from the notch edge pass over them on M6.

Every macro has a placement blockage over it and a 1.08 um halo around it, and
the rows under it and its halo are cut, so no standard cell lands over a
slice. Rows under the notch stop one row short of the notch edge, because the
power grid leaves out a rail that lies on that edge.

5. Pins
=======

Each interface has its pins spread evenly along one stretch of its edge.

=============================== =========== ====== ==========================================
Ports                           Edge        Layer  Stretch (um)
=============================== =========== ====== ==========================================
``chi_*``                       South       M7     x 176.1 to 326.1, below ``u_slice1``
``rcy_*``                       Notch west  M4     y 127.6 to 141.2, next to the inner corner
``rxq_*``                       Notch west  M4     y 142.2 to 249.1
``dma_*``                       Notch south M5     x 253.1 to 272.1, next to the inner corner
``cfg_*``                       West        M4     y 216.0 to 249.1, at the north strip
Clocks, reset, test and scan    North       M5     x 162.1 to 249.1, above the top region
=============================== =========== ====== ==========================================

The CHI pins lie on M7 because their wires cross ``u_slice1`` on that layer
to the port registers in the band.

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
M7     0.544      10.8       V         Whole die, lands on the slices' M6 supply pins
M8     1.6        21.6       H         Whole die
M9     1.6        21.6       V         Whole die
====== ========== ========== ========= ===============================================

The vias from M6 to M7 and from M8 to M9 are held to cut pitches of 0.078 um
and 0.114 um, because the kit's default arrays break the cut spacing rules
above M6. The SRAMs' M4 supply pins meet the M5 straps.

7. Status
=========

The outline rests on the plan's area estimate, because the synthesized slice
does not yet contain its SRAMs and logic. The top is placed with an early
abstract of the slice, made from the slice's outline and pin plan, until the
placed slice exists. Figures that depend on either are estimates.
