.. ======================================================================
.. sram_check_derate.rst
.. Record of the SRAM timing check derate
.. ======================================================================

===============================
Paulownia-BPA SRAM check derate
===============================

1. Cause
========

The constraints of both levels derated the SRAMs' typical-only views with
``set_timing_derate -cell_delay`` on the macros' library cells, which
scales their delay arcs alone. The setup and hold checks at the macros'
inputs, 50 ps in the views, are a derate type of their own
(``-cell_check``) that no constraint set, so every check at an SRAM input
was timed without the 10% that the specification (section 7) and the
integration notes (section 10) give.

A small case in the timing engine (one register into the write enable of
``fakeram_256x64``) showed how the engine takes the check derate. The late
factor scales the setup time and the early factor the hold time, so both
factors of the new files are 1.10.

================================================ ============= =============
Constraint on the macro                          Setup slack   Hold time
================================================ ============= =============
``-cell_delay`` only (as before)                 847.2 ps      50.0 ps
``-late 1.10 -cell_check``                       842.2 ps      50.0 ps
``-late 1.10`` and ``-early 1.10 -cell_check``   842.2 ps      55.0 ps
================================================ ============= =============

2. Change
=========

``constraints/sram/bpa_slice.sdc`` and ``constraints/sram/bpa_top.sdc``
derate the checks of every SRAM of their level. B0 and C0 source them in
every mode, their flow constraints included, and B1 takes them from B0.
A0's constraint files stay as they were frozen with its database, so that
make rebuilds that database unchanged. Its sign-off configurations list the
new file beside each mode's constraints. Flat timing, the scan enable
timing and the clock pessimism tables read the files for every revision.

3. Results
==========

The runs below are of commit 0bf0c9c, on A0 and B0 databases rebuilt from
an empty build folder (the A0 DEFs carry the release 1.1 checksums). Slack
is the sign-off command's, at FF for hold and SS for setup.

===================================== =============== =============== ==========================
Level and run                         Hold before     Hold after      Setup after
===================================== =============== =============== ==========================
A0 slice, ``--only slack``            +1.4 ps         -3.6 ps         +121.3 ps
A0 top, ``--only slack``              +10.3 ps        +10.3 ps        +113.4 ps
A0 top, whole run (FAIL, levels)      +10.3 ps        +10.3 ps        +113.4 ps
B0 slice, whole run (SIGNOFF PASS)    +6.0 ps         +4.9 ps         +71.3 ps
B0 top, whole run (SIGNOFF PASS)      +10.3 ps        +10.3 ps        +63.0 ps
B1 slice, whole run (SIGNOFF PASS)    +6.0 ps         +4.9 ps         +69.3 ps
A0 flat, in the slices                                -0.6 ps         +104.9 ps
B0 flat, in the slices                                +6.2 ps
B1 flat, in the slices                                +6.2 ps
===================================== =============== =============== ==========================

The A0 slice misses at two write-data pins of one backing SRAM, in all
three modes::

    fail hold/func/FF: -0.003553 ns (at least 0), u_backing.spill_data[241]$_DFF_P_/QN
      to u_backing.g_column[3].u_ram.u_macro/wd_in[49]; 2 of 20006 endpoints miss,
      by 0.005016 ns in all

A0's database is frozen, so the miss stands in ``signoff/pending`` as
``a0_sram_check_hold``. The A0 top's whole run passes 29 checks and fails
only its levels check, since its slice has not passed::

    fail bpa_slice: build/signoff/s_a0/report.json says FAIL

The B0 timing ECO reads the new constraints and mends it. Its start read
-0.6 ps at 1.25 ns, and it added 14 hold buffers (574 of 42,037 instances
changed with its spare groups, 1.365%). The B0 top's ECO found no hold miss
and changed 672 of 38,190 instances (1.760%), its spare groups.

The C0 slice, built with the derate in its flow, is recorded in
``runs/c0_mends.rst``.

4. Not checked
==============

A0's slice timing views, which the A0 top reads, are written from A0's own
constraints and so carry no check derate. Whether any boundary arc of the
slice ends at an SRAM input was not checked. Flat timing reads the derate
at every SRAM of the hierarchy.
