.. ===========================================================================
.. clean_signoff_C6.rst : run C6, the layout of the three reset mends
.. ===========================================================================

==============================================
Run C6, the layout of the three reset mends
==============================================

1 Run
=====

C6 builds and signs off both levels of commit ``398f2d6``, whose RTL is
that of ``ad3cbec`` (the three reset mends of ``doc/top.rst`` 5.1). It
ran in two clones of that commit on 2026-12-31, each with the lock
beside it and ``build/`` a link to a new, empty folder under
``/var/cache``:

- ``make signoff SIGNOFF_FLAGS=--release`` from 16:19:25 UTC built the
  tile to GDS and views and ran the tile's sign-off with the release
  bars. Its top flow was stopped in its first stage (top floorplan,
  18:39:15), so that make ended with status 2 at 19:17:33 with only the
  tile's sign-off run.
- Beside it, from 17:39, ``make -o tile-views top-final`` built the top
  at ``TOP_THREADS=12`` on the committed tile views, which are byte for
  byte the views that the first clone built (section 3). This started
  the top's flow an hour before the tile's views existed.

The top's database was then moved into the first clone's folder, where
``make top-gds top-views`` (from 20:28:44) found every stage up to the
final files up to date by content and made only the GDS and views. The
top's checks, the record and the project's reports all ran on that one
folder.

C6 is therefore not one ``make signoff`` from an empty ``build/``: its
flow ran in two make commands at the same commit. The whole top
sign-off with the release bars was not run on it (section 7).

2 Wall time by stage
====================

The table gives each stage's wall time as make reported it, in seconds.
For about an hour the tile's and the top's flows shared the 15 cores
(8 and 12 threads), so the tile's routing took longer than in C4.

=========================  ======  ======
Stage                      Tile    Top
=========================  ======  ======
Synthesis                  80      21
Floorplan, grid, scan      16      29
Placement                  181     481
Clock tree                 355     366
Global route               548     447
Detailed route             2,850   2,750
ECO                        2,687   3,100
Touch-up                   1,322   2,464
Final files                150     445
GDS                        42      59
Views                      189     140
Sign-off (``--release``)   2,300   not run
=========================  ======  ======

3 Tile
======

The tile's sign-off ran from 18:39:13 to 19:17:33 UTC with ``-j 6``
(``runs/signoff/bfe_tile_C6.txt``)::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Lock (3 of 3), rebuilt (4 of 4) and record (17 of 17) passed. Its
figures equal the record: setup +13.3 ps at SS, hold +25.2, +15.3 and
+9.5 ps at SS, TT and FF, 72,687 placed cells, 8,189.0 um2, 10.40 mW,
static drop 0.226% (VDD) and 0.221% (VSS), clock-pin slew 49.1 ps, port
register skew 42.5 ps at SS. ``scripts/stage_checksums.sh`` on the
tile's folder gave the same 26 sums as M2's
(``repeatability_s23/bfe_tile_checksums_C6.txt``), and its four views
equal the committed ones byte for byte.

4 Top
=====

The top was built by ``make -o tile-views top-final`` at
``TOP_THREADS=12`` in a folder that held only the committed tile views,
from 17:39 to 20:28:28 UTC. The flow's figures equal N's
(``mend_N.rst`` 4): the ECO took out 320 of 1,566 hold buffers and put
in 111, and the touch-up read::

    after at SS: setup 32.3 ps, hold 19.5 ps
    after at TT: setup 155.1 ps, hold 16.5 ps
    after at FF: setup 222.6 ps, hold 9.0 ps

All 27 files of the top's folder begin with the sums of N's rebuild and
C5 (``repeatability_s21/top_N_vs_C5.txt``;
``repeatability_s23/bfe_top_checksums_C6.txt``), and its four views
equal the committed ones byte for byte.

Two sign-off runs with ``--only`` ran on the one folder, beside the
reports:

- ``--record --only bench,size,design,placement,routing,power,slack,constrained,exceptions,sdc``
  (``-j 10``, 20:32:49 to 21:23:38 UTC,
  ``runs/signoff/bfe_top_C6_record.txt``): all 10 passed. Setup +22.4 ps
  (``rpt_ready`` into ``u_report.read_slot[0]``), hold +19.5, +16.5 and
  +9.0 ps at SS, TT and FF, 18,834 placed cells, 3,407.7 um2, 52.7%,
  wire 753,567 um, 163.9 mW with the tiles, routing 6 of 6.
- ``--only clocks,ir,electrical`` (``-j 3``, 20:33:55 to 21:24:23 UTC,
  ``runs/signoff/bfe_top_C6_checks.txt``): all 3 passed. Port-register
  skew of ``clk`` 41.3, 29.3 and 26.2 ps at SS, TT and FF (at most 50),
  clock-pin slew 41.9 ps at TT, worst slew 304.6 ps at SS, static drop
  1.453% (VDD) and 1.459% (VSS), no input port meeting logic unbuffered.

5 Record
========

The record run wrote 15 figures of the top to ``runs/signoff.csv``
(commit ``76997ec``). Against the record of ``ef6751a``, which the whole
sign-off of the N rebuild had compared, one figure moved by more than
2%:

======================  ==========  ==========
Figure                  Old record  C6
======================  ==========  ==========
max_delays_ns           6           1
excepted_endpoints      445         451
timed_endpoints         17,768      17,842
wire_length_um          747,414     753,567
power_mw                165.124     163.926
======================  ==========  ==========

The other ten figures are unchanged. ``max_delays_ns`` is signoff's
figure, last recorded from build C2B (``46429a9``); the renewals on J2,
K1 and N ran ``--only placement,slack``, which do not write it. The one
``set_max_delay`` of the top's SDC that changed since C2B is the bound
on ``presetn``, cut from 5,000 to 1,000 ps by ``d48c087``, which samples
``presetn`` on ``clk``. How signoff derives the figure from the bounds
was not read.
The N rebuild's run failed 2 of the 17 record items; this accounts for
one of them, and the other is not known, since that report was lost and
every other figure is within 2%.

6 Project reports
=================

``make signoff-reports`` ran from 20:32:49 on the one folder, one report
after another:

- ``make scan-shift-top`` (20:33:28 to 20:50:54): ``scan_shift_top:
  PASS``, the five chains of ``doc/integration.rst`` 6.
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout`` (12 sessions) and ``make report-regfile``
  (1 session): all passed. Channels between tiles 9.94 to 10.37 um;
  register file 30.0% of the tile's cell area, read +48.6 ps and write
  +14.4 ps at SS.

The flat timing began at 21:06:55 and was stopped at once; its four
sessions were run instead two at a time, with the command, memory limit
and log names of ``scripts/reports.sh flat``, so that they would end
within the session:

=========  =====  =========  ========  ===========================  ========
Corner     Mode   Setup WNS  Hold WNS  Tile-internal hold, flat     Session
                  (ps)       (ps)      minus alone (ps)             (s)
=========  =====  =========  ========  ===========================  ========
SS         func   +15.1      +19.5     -0.0                         2,542
FF         func   +214.4     +9.0      +0.6                         2,165
SS         shift  not ended  --        --                           --
FF         shift  not ended  --        --                           --
=========  =====  =========  ========  ===========================  ========

Both functional sessions ended with status 0 and ``flat_timing: ... passed``
(``runs/signoff/flat_SS_func_C6.txt``, ``runs/signoff/flat_FF_func_C6.txt``).
The two shift sessions started at 21:49 and had not ended when the
session landed, so flat timing in the shift mode has no result on C6.

7 Not done
==========

- The whole ``signoff run signoff/bfe_top.toml --release`` on C6 at
  ``76997ec`` (the renewed record) started at 21:31:44 UTC with ``-j 8``
  and had not ended at the landing. By 22:07 it had passed 13 checks
  (lock, rebuilt, size, structure, design, equiv, bench, coverage,
  gatesim, rtl, grid, placement, mutants) and failed none
  (``runs/signoff/bfe_top_C6_release_unfinished.txt``). It gives no
  verdict.
- Flat timing in the shift mode (section 6).
- The top's hold cells were not counted (``make hold-account``).
- C6 is not one ``make signoff`` from an empty ``build/`` (section 1).
