=============================
Top well check and tap master
=============================

1. Cause
========

The LVS well check of the top reported 1,940 n-well strips inside the
slices without a tap (runs T6 and T7). The slice places
``TAPCELL_ASAP7_75t_L`` and the top placed ``TAPCELL_ASAP7_75t_R``, so the
top's database held no instance of the slice's tap master. The check takes as
taps the tap cells of the masters that the checked level's database holds,
and the strips that it reported are the slice strips that touch a logic cell
of a master that the top also uses. The earlier reason in the pending list,
a fault of the command, did not hold.

2. Run
======

The top now places ``TAPCELL_ASAP7_75t_L`` as the slice does
(flow/top/settings.tcl). The top was rebuilt to GDS from the committed flow
with that one change, on the A0 RTL, and the lvs group was run alone.

.. code-block:: text

   signoff run signoff/bpa_top.toml --only lvs -j 6 --out build/signoff/tap_lvs
   PASS  lvs          7 of 7 items passed, 452 s
   note: nothing fails under the pending row bpa_top:lvs:wells in signoff 1.6d:
         remove the row if its fault is mended

Both rows (``bpa_top:lvs:wells`` and ``bpa_top_b0:lvs:wells``) are removed,
and with them the stand-in check scripts/well_taps.py, which tested each tap's
outline box against the merged n-well and so also counted the strip of the
next row. The whole runs of both revisions check the wells again.
