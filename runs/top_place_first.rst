.. ======================================================================
.. top_place_first.rst
.. First placement of the top with an early slice abstract
.. ======================================================================

=======================================
Run T2: first placement of the top
=======================================

The top's own logic (25,659 cells from synthesis, slices as black boxes) was
placed in the L outline with the early slice abstract. Placement gave 28,701
cells (27,731 RVT, 692 LVT, 278 SLVT) and 1,694 taps.

.. code-block:: text

   worst slack max 58.85   (rst_n -> chi_rxrsp_lcrdv, under a set_max_delay)
   clk group worst 96.01   (u_chi_rn.rxsnp_lcrdv_q -> chi_rxsnp_lcrdv)
   tns max 0.00
   slew limit not met at 169 drivers (slice outputs, no Liberty)

The worst path is the reset gating of the CHI credit outputs. The reset enters
on the north edge and reaches the CHI pins on the south edge, 250 um away,
through 12 buffers.

Not timed in this run: every path into or out of a slice (2,056 slice pins),
because the early abstract has no Liberty view. Registers that drive slice
inputs end untimed at the black box, and 330 endpoints fed by slice outputs are
unconstrained. No clock tree, hold, global route or extraction was run. The
figures rest on the early abstract and typical-only SRAM views and are
estimates.

The project's floorplan check passed 38 items and failed one, the scan chain
count, because the top's chains were not stitched. On a deliberately altered
copy (u_slice1 moved 2 um east, u_slice3 turned to FN, a keep-out removed, a
configuration pin moved south, signal layers up to M8) it failed six items
and exited 1.
