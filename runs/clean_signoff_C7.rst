.. ===========================================================================
.. clean_signoff_C7.rst : run C7, the sign-off of the three reset mends
.. ===========================================================================

================================================
Run C7, the sign-off of the three reset mends
================================================

1 Run
=====

C7 builds and signs off both levels of commit ``215980d``, whose flow
inputs (RTL, constraints, flow, sign-off files) equal those of
``398f2d6`` and whose RTL is that of ``ad3cbec`` (the three reset mends
of ``doc/top.rst`` 5.1). The machine was new: no build folder of an
earlier run was on it. C7 ran on 2027-01-01 in two clones of
``215980d``, each with the lock beside it and ``build/`` a link to a
new, empty folder under ``/var/cache``:

- ``make signoff-tile SIGNOFF_FLAGS=--release`` from 06:34 UTC built the
  tile to GDS and views and ran the tile's sign-off with the release
  bars (09:31:31 to 10:13:29).
- Beside it, from 06:34, ``make -o tile-views top-final`` built the top
  at ``TOP_THREADS=12`` in a folder that held only the committed tile
  views, which are byte for byte the views that the first clone built
  (section 3). It ended at 09:50:38.

The top's folder was then moved into the first clone's folder, where
``make top-gds top-views`` (09:51:24 to 09:56:06) found the 24 stages up
to the final files up to date by content and made only the GDS and
views. The top's sign-off and the project's reports all ran on that one
folder, with the commands that ``make signoff`` gives them
(``signoff-top`` and ``signoff-reports`` in the ``Makefile``), started
by hand: the reports as soon as the top's GDS was made, the top's
sign-off as soon as the tile's had ended (``make signoff-top`` would
have run the tile's sign-off again), and the four flat timing sessions
two at a time, as in C6.

C7 is therefore, like C6, not one ``make signoff`` from an empty
``build/``: its flow ran in two make commands at the same commit. Every
file of both levels equals C6's (sections 3 and 4).

2 Wall time by stage
====================

The table gives each stage's wall time as make reported it, in seconds.
The two flows shared the 15 cores (8 and 12 threads) from start to end.

=========================  ======  ======
Stage                      Tile    Top
=========================  ======  ======
Synthesis                  137     25
Floorplan, grid, scan      28      33
Placement                  253     517
Clock tree                 499     394
Global route               703     598
Detailed route             3,533   3,247
ECO                        3,507   3,577
Touch-up                   1,553   2,828
Final files                177     545
GDS                        32      73
Views                      214     166
Sign-off (``--release``)   2,518   not ended
=========================  ======  ======

3 Tile
======

The tile's sign-off ran from 09:31:31 to 10:13:29 UTC with ``-j 6``
(``runs/signoff/bfe_tile_C7.txt``)::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Lock (3 of 3), rebuilt (4 of 4) and record (17 of 17) passed. Each
check's status and item count equal C6's (``runs/signoff/bfe_tile_C6.txt``),
and its figures equal the record: setup +13.3 ps at SS, hold +9.5 ps at
FF, 8,189 um2, 10.40 mW. ``scripts/stage_checksums.sh`` on the tile's
folder gave the same 26 sums as C6's and M2's
(``repeatability_s24/bfe_tile_checksums_C7.txt``), and its four views
equal the committed ones byte for byte.

4 Top
=====

The touch-up read::

    after at SS: setup 32.3 ps, hold 19.5 ps
    after at TT: setup 155.1 ps, hold 16.5 ps
    after at FF: setup 222.6 ps, hold 9.0 ps

All 27 files of the top's folder have the sums of C6's, N's and C5's
(``repeatability_s24/bfe_top_checksums_C7.txt``), and its four views
equal the committed ones byte for byte.

5 Top sign-off
==============

``signoff run signoff/bfe_top.toml --release -j 8 --out
build/signoff/bfe_top`` started at 10:13:32 UTC, once the tile's
sign-off had ended, on the renewed record of ``76997ec`` (the same file
at ``215980d``). It had not ended when the session landed, so it gave no
verdict and wrote no ``report.json``; the lines it had printed are in
``runs/signoff/bfe_top_C7_release_unfinished.txt``, copied from its
console. By then:

- 26 checks had passed and none had failed: lock, rebuilt, size,
  structure, design, equiv, bench, coverage, gatesim, rtl, mutants, grid,
  placement, lvs (7 of 7 items, after 3,093 s), crossings, parasitics,
  electrical, corners, slack (36 of 36), macros, power, ir, clocks,
  constrained, exceptions and sdc. frozen and antenna were not
  applicable.
- drc, routing, levels and record had not reported. The DRC deck had
  run on 467 of the 792 windows that sign-off drew, eight at a time,
  from about 10:58 UTC; at the landing it ran about 3.5 windows a minute.
- The top's sign-off shared the machine with the four flat timing
  sessions until 11:24 and with its own timing checks until about 11:57.

So the record check has not run against the renewed record, and the
item that failed in the N rebuild's run besides ``max_delays_ns`` is
still not known.

6 Project reports
=================

The reports ran on the one folder beside the top's sign-off, with the
targets of ``make signoff-reports`` one after another, and the four
flat timing sessions with the command, memory limit and log names of
``scripts/reports.sh flat``, two at a time:

- ``make scan-shift-top`` (09:56:52 to 10:15:25): ``scan_shift_top:
  PASS``, the five chains of ``doc/integration.rst`` 6.
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout`` (12 sessions) and ``make report-regfile``
  (1 session): all passed. Channels between tiles 9.94 to 10.37 um; tile
  53.5% routed, 1.6% SLVT; register file 30.0% of the tile's cell area.

=========  =====  =========  ========  ===========================  ========
Corner     Mode   Setup WNS  Hold WNS  Tile-internal hold, flat     Session
                  (ps)       (ps)      minus alone (ps)             (s)
=========  =====  =========  ========  ===========================  ========
SS         shift  +190.6     +19.5     -0.0                         2,339
FF         shift  +435.9     +9.0      0.0                          2,214
SS         func   +15.1      +19.5     -0.0                         2,733
FF         func   +214.4     +9.0      +0.6                         2,442
=========  =====  =========  ========  ===========================  ========

Each session ended with status 0 and ``flat_timing: ... passed``
(``runs/signoff/flat_*_C7.txt``, each the session's log whole).

7 Not done
==========

- The whole top sign-off did not end (section 5): the top of ``main`` has
  no sign-off verdict.
- The top's hold cells were not counted (``make hold-account``).
- C7 is not one ``make signoff`` from an empty ``build/`` (section 1).
