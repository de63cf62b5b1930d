.. ======================================================================
.. slice_place_first.rst
.. First placements of the full-size slice
.. ======================================================================

======================================
Runs S1 to S4: first slice placements
======================================

1. Run S1: first full-size slice
================================

The outline was sized so that cells and SRAMs filled 53% of the die at
synthesis. All eleven failing endpoints were paths from ``rst_n`` to a ready or
valid output, three gates deep (input buffer, inverter, AND2).

.. code-block:: text

   rst_n (in) 668.7 -> INVx4 -> INVx8 -> AND2x6 -> refill_valid (out) 734.4
   required 611.0 (1300 - 39 - 650 output delay), slack -123.4

With 650 ps outside on both the input and the output such a path has
1300 - 39 - 1300 = -39 ps before any gate, so it cannot meet under an even split
of the period. Register-to-register paths met with 120 ps to spare. The
project's floorplan check failed three items: 45.2% utilization of the free
area, one backing SRAM away from the west and south edges, and no keep-outs.

2. Run S2: outline and SRAM placement
=====================================

The outline now takes the placed cell area, measured in S1 at 1.17 times the
synthesized area, at 53% of the area that the SRAMs leave. The east backing
pair moved to the south edge facing across its own channel, the east line
group sits above it, and every SRAM has a 1.08 um halo. The floorplan check
passed all ten items. The denser die cost 50 ps of register-to-register slack
(120 to 70 ps), and the ``rst_n`` paths still failed by 94 to 124 ps.

3. Run S3: reset budget
=======================

``rst_n`` of the slice now carries 250 ps outside the slice instead of 650 ps,
because the top registers each slice's reset at that slice's pin corner. The
derivation stands in the slice's interface constraints. Every endpoint met
setup, with a worst slack of +128.9 ps inside the slice.

.. code-block:: text

   u_hdr.g_entry[21].g_used.state[1] -> u_backing.g_column[3].u_ram.u_macro/addr_in[0]
   29 cells, clock-to-output 118.5 ps, 964 ps of logic and buffering, SRAM setup 50 ps

4. Run S4: spill select registered into the header stage
========================================================

With the RTL of f5695f7 the slice synthesized to 36,838 cells (10,437
registers) and placed with WNS +119.5 ps and TNS 0. The placed netlist, with
its scan chains stitched and ``scan_en`` held at 0, was proved equivalent to
the RTL. The worst paths are listed below.

=========== ====== ================================== ====================================
Slack (ps)  Cells  From                               To
=========== ====== ================================== ====================================
+119.5      26     u_hdr.g_entry[3].g_used.state[2]   u_acquire.acq_pool[2]
+133.9      26     u_hdr.g_entry[10].g_used.depth[1]  backing SRAM address
+145.3      27     u_hdr.g_entry[40].g_used.enable    backing SRAM address
+167.6      6      u_egress.push_rd[0]                push_rsp_tag[7] (output)
+222.9      20     u_cas.hq_sel[10] (S3)              u_hdr.g_entry[15].g_used.count[3]
=========== ====== ================================== ====================================

Logic depth dominates the first paths: per-pool condition vectors, a 64-way
pick and a 64-to-1 multiplexer of depth and head, then buffers with fan-outs
of 18 to 25 into the backing SRAM address. The header count loop itself has
+223 ps. A trial global route of this placement on M2 to M6 ended with no
overflow and 30.4% of the tracks used. The tightest tile, at 123% of what
detailed routing can fill, is where the east line group meets the east
backing pair.

Not run: the clock tree, hold repair, detailed routing, extraction and IR drop.
One rerun of the same inputs gave +103.9 ps register-to-register instead of
+120.0 ps, so placement figures vary by about 15 ps between runs.
