.. ======================================================================
.. ci_time.rst
.. CI run time, core counts and bench build
.. ======================================================================

===========================
CI run time of make -j3 ci
===========================

1. Cause
========

``make -j3 ci`` gives two of its three job slots to the function runs of
the two levels (``signoff run --only lock,design,bench,coverage,mutants``)
for their whole length. The third slot takes the syntax check, the slice
flow through placement with its checks and equivalence, top synthesis and
the two early runs, one after another.

Each function run builds the bench three times in Verilator (bench,
coverage and mutants), and the slice adds two small builds of its own
bench. The sign-off command books four cores for each C++ compile and
starts no compile while its booked cores are gone. Each compile then
spends most of its time in one compiler process on the bench's largest
file, which took over 12 min of processor time here. At ``-j 8`` the
bench and coverage compiles hold all eight cores, so the mutant compile,
which heads the longest chain of the run, waits until one of them ends.
In the slice's function run before the change, the mutant compiles were
ready 1.5 and 2.9 min after the start and had still not started at 13 min,
while this run kept about two processors busy.

The old core counts also did not hold the machine to its 15 cores. The
function runs took half the cores each, from ``nproc``, so they changed
with the machine, and the early runs had no ``-j`` and took every core.

2. Change
=========

The CI section of the Makefile now fixes every core count, as table 1
lists, and splits the early runs by level.

==================== ============ ======= ================================
Run                  Before       After   Reason
==================== ============ ======= ================================
Function, slice      nproc / 2    10      its five compiles start
                     (8)                  together
Function, top        nproc / 2    10      the mutant compile starts once
                     (8)                  its bench is written
Early, each level    all (15)     4       no run takes every core
Slice flow stages    6            6       stamps unchanged
Slice equivalence    8            8       unchanged
==================== ============ ======= ================================

``ci-early`` is now ``ci-early-slice`` (after placement) and
``ci-early-top`` (after top synthesis), so the top's early run no longer
waits for the slice placement. ``.ci/run`` also installs ``tcl`` when
``tclsh`` is missing, since the Makefile reads the kit's paths through it,
and sets ``FLOW_HOME`` to the machine's flow when the environment lacks
it. Every check and bar is unchanged, the mutant draws and counts among
them.

The booked cores of the two function runs add up to 20. While they
compile, both runs keep about six processors busy in all (six compiler
processes), and they reach their booked counts only in the bench and
mutant runs at their end.

3. Measurements
===============

3.1 Conditions
--------------

All runs were made on a 15-core machine while other jobs ran on it, each
from an empty build folder. The load average stood between 6 and 30 during
the runs, of which about 8 to 25 came from other jobs. To keep to 8 cores,
the early runs before the change, and the whole run after it, were held to
8 processors by ``taskset -c 0-7``. The run after the change was made from
a fresh clone of branch ci-time, with ``env -i PATH=$PATH HOME= bash
.ci/run``. Times are wall-clock seconds from ``/usr/bin/time`` and from
stamps on each output line.

3.2 Results
-----------

Table 2 gives each target before and after the change. Before the change
each target ran alone, at the core counts of CI. After it, the times are
those inside the one whole run, and ci-flow gives its own work, since it
waited for a free slot before its last step and ended at 1,502 s.

=================== ============== ========= ==================================
Target              Before (s)     After (s) Note
=================== ============== ========= ==================================
check-syntax        not timed      2
ci-flow             199            255       synthesis 46 and 99 s
synth-top           50             127
ci-early-top        227            406       -j 8 before, -j 4 after
ci-early-slice      316            830       -j 8 before, -j 4 after
ci-function-slice   over 900       1,493     stopped at 900 s before
ci-function-top     not timed      1,990
make -j3 ci         1,200          1,993     before: last run on the CI
                                             machine
=================== ============== ========= ==================================

The change did what it was made for. In the slice's function run the five
compiles started between 28 s and 197 s after the start, and the mutant
compile ran beside the bench and coverage compiles. In the top's function
run the mutant compile started at 449 s, as soon as its mutated bench was
written.

The whole run took 1,993 s, with 11,139 s of processor time, or 5.6
processors on average of the 8 it was held to. It does not show the aim of
1,200 s, which a machine held to 8 processors beside a load of 12 to 30
cannot show either way. The top's function run was the longest path. The
third slot ended at 1,621 s, after the early runs, which took 406 s and
830 s at ``-j 4`` here, against 227 s and 316 s at ``-j 8`` before the
change beside less load. Make also ran top synthesis and the top's early
run ahead of the slice floorplan. On the 15 cores of CI the early runs
have more room, but ``CI_EARLY_CORES`` is the next count to settle, by a
run on a quiet machine.

4. Bench build
==============

The longest compile of every bench build was one C++ file of 6.1 MB,
which held the bench's main process as one function of 80,196 lines. That
process ran every test, and the simulator builds a process with all the
tasks it calls in one function. The bench now starts each test in a
process of its own once reset is done, and its largest function is 3,788
lines. A build of the top's bench took 73 s at ``-j 4`` (191 s of
processor time), against over 12 min of processor time for the old file
alone. The latency, workload, config and random runs print the same lines
as before the change, and the top's function run below gives the
coverage and mutant figures of release run T9.

Table 3 gives the CI run after this change, from a fresh clone of commit
71482ef with ``env -i PATH=$PATH HOME= bash .ci/run``. The machine was
not quiet. The release build of ``make signoff`` ran beside it for its
whole length, on up to eight threads.

=================== ========= =============================================
Target              Time (s)  Note
=================== ========= =============================================
ci-function-slice   423       mutants 30 of 30, control 19 of 20
ci-function-top     642       mutants 29 of 30, control 18 of 20
ci-early-top        253       started at 111 s
ci-flow             466       slice placement ended at 419 s, equivalence
                              at 466 s
ci-early-slice      378       started at 424 s, longest path of the run
make -j3 ci         802       passed
=================== ========= =============================================

The run now ends on the slice's early run, after the slice's placement,
and no longer on the function runs.

A second run, from a fresh clone of commit af3ee7f in the same way, passed
in 912 s, with a timing session of four threads beside it for part of its
length. The function runs took 419 s and 658 s, and the slice's early run
again ended the run.

5. Not measured
===============

The top's function run before the change was not made. The slice's was
stopped at 900 s, with its mutant compiles still waiting at 13 min, so its
whole time before the change is not known. The whole of ``make -j3 ci``
before the change was not run here, and its time is the 1,200 s of the
last CI run. The run after the change was made once, on 8 processors
shared with other jobs, and not on a quiet 15-core machine as CI has. The
lock check was not applicable in that clone, which had no locked limits to
compare with, and it takes under a second where it applies.
