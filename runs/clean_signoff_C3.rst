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

The table gives each stage's wall time as make reported it. The top's
flow started once the tile's views were written (18:27), beside the
tile's sign-off; the top's sign-off and the reports started when the
top's views were written (20:09). The whole make command took 4 h 29 min
(17:08:44 to 21:37:47 UTC) and ended with status 0.

=======================  ========  ========
Stage                    Tile (s)  Top (s)
=======================  ========  ========
Synthesis                58        10
Floorplan, grid, scan    10        12
Placement                124       326
Clock tree               131       178
Global route             505       378
Detailed route           1,448     1,564
ECO                      1,604     1,789
Touch-up                 620       1,647
Final files              90        147
GDS                      16        32
Views                    100       80
Sign-off                 1,275     4,741
=======================  ========  ========

The reports ran one after another from 20:08:17 to 21:37:47: scan flush
of both levels 565 s, four-state reset check 3 s, layout report 452 s,
register file 39 s, flat timing 4,311 s (four sessions, one for each
corner and mode).

3 Results
=========

Both levels passed sign-off with the release bars, and every one of the
project's reports passed.

The tile's sign-off ran from 18:26:58 to 18:48:13 UTC
(``runs/signoff/bfe_tile_C3.txt``)::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's ran from 20:09:05 to 21:28:06 UTC, with DRC reporting last
(``runs/signoff/bfe_top_C3.txt``)::

    SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, faults

At both levels lock (compared with the lock folder beside the clone),
rebuilt (4 of 4: LEF equal, 0 entries differing in each Liberty view) and
record (17 of 17) passed, and the top's levels check read the tile's
passing run. The figures, from the two runs' ``report.json``:

==============================  ====================  ====================
Figure                          Tile                  Top
==============================  ====================  ====================
Setup, worst (SS)               +3.6 ps               +60.1 ps
Hold at SS, TT, FF              +10.2, +7.8, +3.5 ps  +8.8, +7.5, +6.7 ps
Port-register skew, ``clk``     --                    44.8, 32.0, 24.0 ps
                                                      (at most 50)
Clock-pin slew (TT)             48.7 ps               47.1 ps
Worst slew (SS)                 312.1 ps              314.8 ps
Static drop, worse rail         0.186%                1.456%
Power (TT, workload)            10.38 mW              165.1 mW with tiles
Placed cells                    74,522                25,410
Cell area                       8,317.2 um2           3,851.8 um2
Utilization                     54.4%                 52.8%
Coverage, lines and branches    100%, 99.7%           100%, 99.7%
Mutants, all and control        93.3%, 95%            96.7%, 85%
==============================  ====================  ====================

Placed cells of all levels: 12 x 74,522 + 25,410 = 919,674.

Project reports on C3's final databases (``make signoff`` runs them as
``signoff-reports``; each ended with status 0):

- ``make scan-shift-top``: ``scan_shift_top: PASS``, the five chains of
  ``doc/integration.rst`` 6.
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout`` and ``make report-regfile``.
- ``make flat-timing`` (``runs/signoff/flat_*_C3.txt``):

=========  =====  =========  ========  ===========================
Corner     Mode   Setup WNS  Hold WNS  Tile-internal hold, flat
                  (ps)       (ps)      minus alone (ps)
=========  =====  =========  ========  ===========================
SS         func   +5.2       +8.8      +1.7
FF         func   +236.8     +6.7      +0.1
SS         shift  +320.2     +8.8      -16.9
FF         shift  +544.6     +6.7      -0.3
=========  =====  =========  ========  ===========================

4 Repeatability
===============

``scripts/stage_checksums.sh`` compared C2's and C3's build folders of
each level after the run: every database, netlist, DEF, GDS, SPEF (its
``*DATE`` line apart) and view was equal, 25 files of the tile and 26 of
the top, with exit status 0 (``runs/repeatability_s11/``). The tile's
final database, DEF, netlist and views are also byte-identical to C1's
(checked by ``md5sum``; C1's GDS still carried its dates). The tile has
now come out the same in C1, C2 and C3, and the top in C2, C2B and C3.

5 Release
=========

Commit ``c6c8ff5`` is tagged ``v1.0.1`` on the strength of this run.
