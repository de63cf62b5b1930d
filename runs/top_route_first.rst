.. ======================================================================
.. top_route_first.rst
.. First routing of the top with the routed slice views
.. ======================================================================

======================================
Run T3: first routing of the top
======================================

The top was placed and routed against the routed 48-pool slice's views.
Global routing became clean after five causes were removed: CHI pins under
the M7 straps, the band outlet of the u_slice1/u_slice2 channel, pins off the
track grid, buffering of global routes by design repair, and slice abstract
obstructions that reach 23 nm past the outline over the edge pins (the top
reads a copy clipped to the outline). Detailed routing then left 113
violations, 52 of them shorts, so no extraction, GDS or sign-off run exists.

After the clock tree the top's setup slack is -40.1 ps alone and -38.5 ps
flat across the levels, both within 5% of the period. Functional hold is met
(+7.1 ps flat). Test-mode hold is -93 ps at the top and -77 ps flat, because
the top's repair sees only the flow constraints. These figures rest on
placement parasitics and typical-only SRAM views and are estimates.
