.. ===========================================================================
.. mend_K1.rst : run record, layout of the CORE_RESET command mend
.. ===========================================================================

=====================================
Layout of the CORE_RESET command mend
=====================================

1 The change
============

Commit ``31ddfaa`` clears the pclk side's pending commands while
STATUS.CORE_RESET reads 1 (``rtl/top/bfe_apb_regs.v``), so that a command
written during ``rst_n`` never reaches the core after the release. The
locked testbench's ``core_reset`` test ends with twelve RESYNC writes
during ``rst_n``. On the RTL of ``c0501ef`` it failed::

    FAIL  bench        15 of 16 items passed, 62 s
            fail run/test=core_reset: BENCH FAIL t=14077.774 ns: STATUS read 01, expected 02 under mask 1e (state C_DROP)

and on ``31ddfaa`` every bench run passed, with 100% line and 99.7%
branch coverage (``signoff run signoff/bfe_top.toml --only
lock,design,bench,coverage``), the four-state reset check (``XCHECK PASS
after 422 cycles``) and the top's mutants at 96.7% and 85%
(``runs/signoff/bfe_top_mutants_s17.txt``). The tile's RTL, constraints
and flow did not change.

2 Release run R5, stopped
=========================

R5 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` at
``31ddfaa`` from an empty ``build/`` in a fresh clone, started at
19:25:52 UTC. Its tile placement took 250 s against J's 117 s, so a whole
run would have taken about 11 hours, longer than the session. It was
stopped at 19:40 in the tile's tree stage and replaced by two runs side
by side:

- T26 (``make tile-gds tile-views`` in R5's folder) continued the tile
  from R5's placed database. Every file through the detailed route (13
  files) equals J's (``runs/repeatability_s17/bfe_tile_checksums_T26.txt``).
  T26 was stopped at 21:21 in the ECO, to leave the cores to K1.
- K1 (``make -o tile-views top-views FLOW_THREADS=8`` in a fresh clone of
  ``31ddfaa``) built the top on the committed tile views, copied into its
  ``build/bfe_tile/views``. Those four files equal J's and C4's built
  views byte for byte, so the top's stages read the same inputs as in a
  whole run. ``-o tile-views`` keeps make from building the tile first.

3 Stage times
=============

The table gives each stage's wall time as make reported it, in seconds,
against J's (session 15). T26 and K1 ran side by side at 8 threads each
until 21:21.

=====================  ======  ======  ======  ======
Stage                  J tile  T26      J top   K1
=====================  ======  ======  ======  ======
Synthesis              51      154     10      25
Placement              117     250     262     727
Clock tree             215     609     187     501
Global route           273     825     258     746
Detailed route         1,387   3,910   1,601   4,778
ECO                    1,447   --      1,912   4,043
Touch-up               678     --      1,912   3,634
Final files            90      --      183     466
Views                  100     --      92      184
=====================  ======  ======  ======  ======

The top's stages ran 2.1 to 3.0 times as long as J's; the detailed route
read 4,778 s against 1,601 s.

4 Result
========

K1 ended at 23:53 UTC with make's status 0. The router left no
violation, and the flow's final report (``8_final.rpt``) reads::

    corner     setup_ps     tns_ns    hold_ps
    SS             35.1      0.000       10.0
    FF            241.4      0.000        6.0

with +8.9 ps of hold at TT in the touch-up's log. J2's top read setup
+84.7 ps at sign-off. The ECO read setup +34.6 ps routed and +35.1 ps
after its repair, with 514 hold buffers inserted and 141 of 1,521 taken
back by the recovery, and the touch-up did not change the setup figure.
The cause of the 50 ps of setup that K1 gives away against J2 was not
traced; the paths were not read.

The top's LEF equals the committed one of J2, and the three Liberty views
differ; K1's are committed in ``views/``. The top's floorplan check
failed on the reset synchronizer flops, a rule of the check and not of
the design (``check_floorplan_bad_input.rst`` 3), and passes since.

5 Not run
=========

Sign-off was not run on K1, at any check. Its record was not renewed, so
``runs/signoff.csv`` still holds J2's setup of +84.7 ps, which K1 lies
outside by more than the record check's 20 ps. K1's ``build/bfe_tile``
held only the views, so the top's GDS, scan flush, flat timing, layout,
register-file and hold-account reports were not run on it. The session
had run past its six hours when K1 ended.

