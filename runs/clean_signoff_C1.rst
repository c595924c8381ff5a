.. ===========================================================================
.. clean_signoff_C1.rst : make signoff from an empty build folder
.. ===========================================================================

=====================================
Clean sign-off run C1
=====================================

1 Run
=====

C1 is one ``make signoff`` at commit ``f928175``, in a fresh clone with an
empty ``build/``, at ``FLOW_THREADS=8``. The clone lay outside the
project's usual checkout, with no lock folder beside it. It was started at
00:26:25 UTC on 2026-12-26, with the log lines stamped by the minute as
they came. ``make signoff`` built both levels, ran the tile's sign-off (6
cores) beside the top's flow, and ran the top's sign-off (8 cores) beside
the project's reports (scan-shift-top, xcheck, report-layout,
report-regfile and flat-timing).

2 Wall time by stage
====================

The table gives the wall time of each stage as make reported it, on a
machine that also ran the release sign-off runs and the hand-off work
during the first two hours.

=======================  ========  ========
Stage                    Tile (s)  Top (s)
=======================  ========  ========
Synthesis                55        9
Floorplan, grid, scan    11        13
Placement                117       316
Clock tree               130       173
Global route             427       397
Detailed route           1,488     1,641
ECO                      1,554     1,774
Touch-up                 632       1,520
Final files, GDS         106       196
Views                    104       --
Sign-off                 1,277     4,539
=======================  ========  ========

The tile was built from 00:26 to 01:43, its sign-off ran from 01:43 to
02:05, and the top was built from 01:43 to 03:24. The top's sign-off ran
from 03:24 to 04:40, and the reports from 03:24 to 04:49. The
whole run took 4 h 22 min (00:26:25 to 04:48:59) and ended with status 0.

3 Results
=========

Both levels gave SIGNOFF PASS, with the record check comparing the run's
figures against the committed ``runs/signoff.csv`` (17 of 17 items at each
level). The lock check had nothing to compare in the clone and was N/A,
and neither level listed ``[[rebuilt]]`` views at that commit. The last
lines of each run were::

    SIGNOFF PASS bfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The main figures are given in the table. Slack is sign-off's, at the worst
corner unless one is named.

==============================  ===============  =====================
Figure                          Tile             Top
==============================  ===============  =====================
Setup slack (SS)                +3.6 ps          +59.7 ps
Hold slack SS / TT / FF         +10.2/+7.8/+3.5  +4.4/+7.1/+6.3 ps
                                ps
Port-register skew SS/TT/FF     --               44.6/31.8/23.8 ps
Clock-pin slew (TT)             48.7 ps          47.3 ps
Worst slew (SS)                 --               314.5 ps
Static drop                     0.186%           1.456%
Power (TT, workload)            10.38 mW         165.14 mW
Placed cells                    74,522           25,426
Cell area                       8,317.2 um2      3,853.0 um2
Report cycles (RTL, gatesim)    8,094            8,094
==============================  ===============  =====================

The project's reports passed: ``scan_shift_top: PASS`` with the five
chains of ``doc/integration.rst`` 6, the four-state reset check,
twelve layout sessions (tile utilization 54.4%, 1.9% SLVT, tile channels
9.94 to 10.37 um, top utilization 52.8%), the register file (29.8%, read
+75.4 ps, write +7.5 ps at SS) and flat timing, whose figures are:

=========  =====  =========  ========  ===========================
Corner     Mode   Setup WNS  Hold WNS  Tile-internal hold, flat
                  (ps)       (ps)      minus alone (ps)
=========  =====  =========  ========  ===========================
SS         func   +5.2       +4.4      +1.7
FF         func   +238.0     +6.3      +0.1
SS         shift  +319.6     +4.4      -16.9
FF         shift  +544.0     +6.3      -0.3
=========  =====  =========  ========  ===========================

The flat hold of +4.4 ps at SS equals sign-off's hold at the top. The
endpoint of the worst flat setup path (+5.2 ps) was not looked up in this
run. In shift at SS the tiles' internal hold is
16.9 ps worse flat than alone but still +11.9 ps, as on P16
(``flat_timing_s8.rst``).


4 Repeatability
===============

The tile came out as the same design as T25: the final netlist, DEF and
SPEF (apart from its date line) are byte-identical, ``strmcmp`` found the
two GDS files equal, and the four views are byte-identical. The top did
not. Its placement stage read the same inputs as P15's (equal stage
digests) and logged the same figures up to the last step, where
``optimize_mirroring`` mirrored 6,314 cells against P15's 6,318. Every
later stage differs slightly from P16: the touch-up reported hold of
+4.4 ps at SS, +7.1 ps at TT and +6.3 ps at FF (P16: +9.8, +7.4 and
+5.9 ps). The last placement steps (timing repair, electrical repair,
legalization and mirroring) were run four times more in sessions that read
C1's saved database from before them (``4_2_repair.odb``), twice at four
threads and twice at eight. All four mirrored 6,319 cells, neither C1's
6,314 nor P15's 6,318, so those steps repeat from a saved database, but
the sessions do not start from the same state as the placement stage. The
cause of the difference between P15 and C1 was not found.

The top's timing views of C1 were written with ``flow/scripts/top_views.tcl``
from the current checkout and compared with the committed views of P16
by sign-off's rebuilt check. The LEF is equal, and each Liberty file has
815 to 836 entries that differ by more than the check allows, up to about
5 ps (for example the setup constraint of ``apb_penable`` at SS,
-44.5 ps against -49.5 ps). A clean build of the current checkout can
therefore fail ``rebuilt`` at the top until the placement is repeatable.
