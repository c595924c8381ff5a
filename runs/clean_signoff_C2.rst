.. ===========================================================================
.. clean_signoff_C2.rst : release 1.0.1 from an empty build folder
.. ===========================================================================

=====================================
Clean sign-off run C2, release 1.0.1
=====================================

1 Run
=====

C2 built both levels from an empty ``build/`` in a fresh clone, with the
lock beside it, at ``FLOW_THREADS=8``. The build and the sign-off ran as
two make commands in the same clone:

- ``make tile-gds tile-views top-gds top-views`` at commit ``5e38dd1``,
  from 11:22 to 14:40 UTC on 2026-12-26 (198 min, status 0).
- ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` at commit
  ``46429a9``, meant as the release commit, from 14:41 UTC. The clone was
  fast-forwarded to it between the two commands.

The commits between the two changed no input of a flow stage except the
GDS step (``flow/scripts/gds.sh`` now clears the GDS dates, and
``flow/scripts/gds_dates.py`` is new). Every other stage of both levels
reported ``up to date`` by its content stamp, and the two GDS steps ran
again inside ``make signoff``. The other commits brought the top's views
and record figures from C2B (``top_repeatability_s10.rst``), the tests
for the mutant survivors and the Makefile's ``SIGNOFF_FLAGS``. With that
flag both levels' sign-off runs inside ``make signoff`` are release runs.

2 Wall time by stage
====================

The table gives each stage's wall time as make reported it. C2B built the
top beside C2's tile until 13:42.

=======================  ========  ================================
Stage                    Tile (s)  Top (s)
=======================  ========  ================================
Synthesis                60        10
Floorplan, grid, scan    11        14
Placement                177       301
Clock tree               159       197
Global route             551       447
Detailed route           1,655     1,649
ECO                      1,919     1,746
Touch-up                 815       1,647
Final files              106       164
GDS (in make signoff)    18        35
Views                    127       85
Sign-off                 1,489     killed; 6,274 at its third start
=======================  ========  ================================

3 Results
=========

The tile gave SIGNOFF PASS with the release bars, the lock, rebuilt and
record checks comparing (record 17 of 17 items), from 14:41 to 15:06::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its figures equal C1's: setup +3.6 ps, hold +10.2/+7.8/+3.5 ps at
SS/TT/FF, clock-pin slew 48.7 ps, static drop 0.186%, 10.38 mW, and
mutants 93.3% and 95% (C1 90% and 95%, before the new special tone).

The top's sign-off did not finish. Because the flow was already built,
``make -j 3`` started the tile's sign-off, the top's sign-off and the
reports at the same minute, and about 13 minutes later the kernel killed
the top's sign-off process for memory (``Out of memory: Killed process
10730 (python3)``, 17.9 GB resident), with make reporting
``[Makefile:89: signoff-top] Killed``. The log interleaves both levels'
lines. Each level printed a passing lock line and a rebuilt line of 4 of
4 items, and the top printed no failing line before it was killed. In C1
the tile's sign-off ran beside the top's flow and had ended before
the top's sign-off began. The Makefile now makes the top's sign-off wait
for the tile's (commit ``2e802ca``).

The top's release run was started again at 16:08 UTC in the same clone,
alone beside the last flat-timing session, as ``make signoff-top
FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` at ``46429a9``. It had passed 16
checks, lock and rebuilt included, with none failed, when the session
ended and stopped it before its last checks (power, grid, routing and DRC
among them) had reported.

It was started a third time at 17:08 UTC, in the same clone and at the
same commit, as ``make signoff-top FLOW_THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_TOP_JOBS=6`` (six jobs, since the clean run C3 built its tile at
eight threads beside it). It ended at 18:53 UTC, DRC reporting last at
6,260 s, with::

    SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, faults

with lock, rebuilt (4 of 4: the LEF equal, 0 entries differing in each
Liberty view) and record (17 of 17) passing, and levels reading the
tile's passing run of 14:41 (``runs/signoff/bfe_top_C2.txt``). Its
figures, from its ``report.json``:

==============================  =======================================
Figure                          C2 top
==============================  =======================================
Setup, worst (SS)               +60.1 ps
Hold at SS, TT, FF              +8.8, +7.5, +6.7 ps
Port-register skew, ``clk``     44.8, 32.0, 24.0 ps at SS, TT, FF
                                (at most 50)
Clock-pin slew (TT)             47.1 ps (at most 60)
Worst slew                      314.8 ps at SS (at most 320)
Static drop                     VDD 1.449%, VSS 1.456% (at most 2%)
Power (TT, workload)            165.1 mW with the tiles
Placed cells                    25,410 at the top
Cell area                       3,851.8 um2
Wire length                     747,414 um
DRC                             0 judged violations, on 792 of the
                                die's 3,960 windows
==============================  =======================================

With that, C2 passed at both levels with the release bars and its
reports passed, but in three make commands at two commits, since the
build ran at ``5e38dd1`` and the top's release run needed two restarts.
Release 1.0.1 is to come from one ``make signoff`` at the tagged commit
from an empty ``build/``, so a second clean run, C3, was started at
``c6c8ff5`` (``clean_signoff_C3.rst``).

The project's reports passed on C2's databases: ``scan_shift_top: PASS``
(the five chains of ``doc/integration.rst`` 6, unchanged from C1),
``XCHECK PASS``, twelve layout sessions, the register file, and flat
timing at SS and FF in both modes. The reports ran from 14:42 to 16:19,
and ``make signoff`` then ended with status 2, for the killed top run
alone.

=========  =====  =========  ========  ===========================
Corner     Mode   Setup WNS  Hold WNS  Tile-internal hold, flat
                  (ps)       (ps)      minus alone (ps)
=========  =====  =========  ========  ===========================
SS         func   +5.2       +8.8      +1.7
FF         func   +236.8     +6.7      +0.1
SS         shift  +320.2     +8.8      -16.9
FF         shift  +544.6     +6.7      -0.3
=========  =====  =========  ========  ===========================

The flat hold of +8.8 ps at SS and +6.7 ps at FF equal the hold that
C2B's sign-off checks gave at the top (``top_repeatability_s10.rst`` 5).
