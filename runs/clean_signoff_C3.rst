.. ===========================================================================
.. clean_signoff_C3.rst : release 1.0.1 in one make signoff
.. ===========================================================================

========================================
Clean sign-off run C3, release 1.0.1
========================================

1 Run
=====

C3 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` at
commit ``c6c8ff5``, in a fresh clone of that commit with an empty
``build/`` and the lock beside it, started at 17:08:44 UTC on 2026-12-26.
It builds both levels from their RTL to GDS and views, runs both levels'
sign-off with the release bars, and runs the project's reports, in one
make command. It was started because C2 (``clean_signoff_C2.rst``)
passed in three make commands at two commits.

Between ``46429a9`` (C2's sign-off commit) and ``c6c8ff5`` only the
Makefile (the top's sign-off waits for the tile's) and records changed.

For its first 105 minutes the top's release run of C2 ran beside it at
six jobs.

2 Wall time by stage
====================

The table gives each stage's wall time as make reported it. Stages of
the top from placement on ran beside the tile's sign-off.

=======================  ========  ========
Stage                    Tile (s)  Top (s)
=======================  ========  ========
Synthesis                58        10
Floorplan, grid, scan    10        12
Placement                124       326
Clock tree               131       178
Global route             505       378
Detailed route           1,448     (running)
ECO                      1,604
Touch-up                 620
Final files              90
GDS                      16
Views                    100
Sign-off                 1,275
=======================  ========  ========

3 Results
=========

The tile's sign-off ran from 18:26:58 to 18:48:13 UTC with::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

with lock, rebuilt (4 of 4) and record (17 of 17) passing. The tile's
final database, DEF, netlist and views are byte-identical to C1's and
C2's, and its GDS to C2's (C1's GDS still had its dates). The top's files
up to its global-route database are byte-identical to C2's (checksums of
``1_synth.v``, ``2_floorplan.odb``, ``3_scan.odb``, ``4_place.odb``,
``5_cts.odb`` and ``6_grt.odb``).

The top's flow, its sign-off and the reports had not ended when this
record was written.
