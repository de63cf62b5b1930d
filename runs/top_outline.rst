.. ======================================================================
.. top_outline.rst
.. Outline derivation and first top floorplan
.. ======================================================================

=========================================
Run T1: top outline and first floorplan
=========================================

1. Band height
==============

The first solver snapped the slice height to 2.16 um and its width to 0.432
um, then derived b from the die height. At the requested b of 24 um the
snapped band came out at 23.22 um and its crossing reached 70.07% of its
tracks (925 wires), so the search raised b twice, to 27.97 um. The channel now
takes up the snapping instead, b stays on its row grid, and the mirrored
slices' M5 pins stay on the top's tracks.

============== ========== ========== ========= ========= ========== ============
Solver         w (um)     h (um)     c (um)    b (um)    W (um)     Band share
============== ========== ========== ========= ========= ========== ============
Before         162.000    99.360     11.664    27.972    509.328    58.1%
After          160.056    101.520    11.016    24.030    502.200    68.1%
============== ========== ========== ========= ========= ========== ============

The track count of every region at b = 24.03 um is given below. It is
produced by the outline script, with the slice pins split 70% north and 30%
east and power straps deducted.

============================ ============ ======== ======= ======= ===========
Region                       Direction    Cut (um) Tracks  Wires   Share
============================ ============ ======== ======= ======= ===========
Channel u_slice0/u_slice1    vertical     11.02    676     308     45.6%
Channel u_slice1/u_slice2    vertical     11.02    676     154     22.8%
Channel u_slice0/u_slice3    horizontal   10.99    624     360     57.7%
Band at the inner corner     horizontal   24.03    1359    926     68.1%
North strip                  horizontal   37.07    2105    494     23.5%
CHI over u_slice1 (M7)       vertical     150.00   2100    746     35.5%
============================ ============ ======== ======= ======= ===========

The band sets b. Moving the pin split moves load only between the two channels
at u_slice0: 60% north puts the u_slice0/u_slice1 channel at 56%, 80% north puts
the channel under u_slice3 at 60%.

2. Floorplan faults met
=======================

Three faults of the first floorplans were found and fixed.

- u_slice2 placed outside the core: the core snaps to whole sites, so the
  die width is now a multiple of 1.08 um.
- Notch pins forced to the bounding box's east edge: placing a pin
  against the boundary looks at the bounding box, not the polygon, so the
  notch pins are placed inside the die against the notch edge.
- Ten taps under the notch cut off from VDD: the grid leaves out the rail
  on the notch's south edge, so the rows under the notch stop one row short.
