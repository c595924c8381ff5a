.. ===========================================================================
.. clean_signoff_C4.rst : release run C4 of release 1.1
.. ===========================================================================

==================================
Release run C4, release 1.1
==================================

1 Run
=====

C4 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` at
commit ``80aedd7``, in a fresh clone of that commit with an empty
``build/`` (a link to a new folder under ``/var/cache``) and the lock
beside it, started at 01:44:22 UTC on 2026-12-28. Before it, the top's
record had been renewed from J2's build and ``signoff/pending`` emptied
(commit ``80aedd7``), so that the release bars find no row open.

On this machine every stage took 1.4 to 2.0 times as long as the same
stage of J in session 15, which ran on the same machine, not restarted
since, from 19:28 UTC the evening before.
The router's first step used 20 min 54 s of CPU time against 13 min 6 s
in J for the same work, so the cores themselves ran slower. For part of
the run, probes and trials of 2 to 3 threads and J2's sign-off at six
jobs ran beside it (README, "Release 1.1 in work").

The top's flow ended with its views at 06:14. Its sign-off started at
06:10:45 and the project's reports at 06:09:44, and both were still
running at 06:46 UTC, when they were stopped so that the session could
land within its six hours. C4 is therefore not a finished release run.

2 Wall time by stage
====================

The table gives each stage's wall time as make reported it, in seconds,
against J's.

=========================  ======  ======  ======  ======
Stage                      J tile  C4      J top   C4
=========================  ======  ======  ======  ======
Synthesis                  51      92      10      15
Floorplan, grid, scan      9       16      11      22
Placement                  117     219     262     514
Clock tree                 215     397     187     257
Global route               273     481     258     464
Detailed route             1,387   2,017   1,601   2,604
ECO                        1,447   2,156   1,912   2,644
Touch-up                   678     1,008   1,912   2,310
Final files (a)            90      130     183     369
GDS                        16      25      42      50
Views                      100     164     92      111
Sign-off (``--release``)   1,340   2,266   5,450   --
=========================  ======  ======  ======  ======

(a) C4's top final stage includes the port-window session, which J's
commit did not have. J's sign-off ran without the release bars.

3 The tile
==========

The tile's sign-off ran from 03:35:43 to 04:13:29 UTC
(``runs/signoff/bfe_tile_C4.txt``)::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Lock, rebuilt (4 of 4) and record (17 of 17) passed. The figures equal
J's: setup +13.3 ps at SS, hold +25.2 / +15.3 / +9.5 ps at SS / TT / FF,
port-register skew 42.5 ps at SS, clock-pin slew 49.07 ps at TT, 72,687
placed cells, 8,189.0 um2 of cell area, 10.402 mW at TT on the workload,
0.226% static drop and 379,650 um of wire. ``scripts/stage_checksums.sh``
found every one of the tile's 26 saved files equal to J's
(``runs/repeatability_s16/bfe_tile_checksums_C4.txt``).

4 The top
=========

The top was built on C4's own tile views, which equal the committed
ones. ``scripts/stage_checksums.sh`` compared C4's ``build/bfe_top`` with
J2's, file by file, and all 27 saved files were equal, from the
synthesized netlist to the final database, GDS, SPEF (its date apart)
and views (``runs/repeatability_s16/bfe_top_checksums_J2_C4.txt``). C4's
top views also equal the committed ones.

J2's build had passed sign-off with the release bars earlier in the
session (``runs/signoff/bfe_top_J2_release_s16.txt``)::

    SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, faults

5 The project's reports
=======================

On C4's final databases, in the same ``make signoff``:

- ``make scan-shift-top``: 5 chains through both levels, 0 mismatches,
  ``scan_shift_top: PASS`` (06:09:44 to 06:29:19).
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout``: 6 sessions passed at each level.
- ``make report-regfile``: 30.0% of the tile's cell area, read setup
  +48.6 ps and write setup +14.4 ps at SS, as in J.
- ``make flat-timing`` started at 06:43:42 and did not end.

6 Not done
==========

- C4's own top sign-off and flat timing did not end. The top's sign-off
  had passed 15 checks, and failed none, when it was stopped
  (``runs/signoff/bfe_top_C4_partial.txt``).
- The release 1.1 is not tagged: its one ``make signoff`` has not ended.

