.. ===========================================================================
.. signoff_M1.rst : run record, sign-off of the CORE_RESET command mend
.. ===========================================================================

==========================================
Sign-off of the CORE_RESET command mend
==========================================

1 The build
===========

M1 is the build of ``main`` with the CORE_RESET command mend of commit
``31ddfaa`` (``mend_K1.rst``), put together in one folder from two runs
of that commit and finished at commit ``1ed280b``:

- The tile is release run R5's, whose detailed route (T26) equals J's in
  all 13 files. ``make tile-gds tile-views FLOW_THREADS=8`` took it on
  through the ECO, touch-up, final files, GDS and views. Every one of its
  26 saved files equals C4's and J's
  (``repeatability_s18/bfe_tile_checksums_M1.txt``), and its views equal
  the committed ones.
- The top is K1's folder, built on the committed tile views. Since those
  equal M1's own, ``make top-gds top-views`` found every stage of the top
  up to date by content and only merged the GDS
  (``repeatability_s18/bfe_top_checksums_M1.txt``).

The flow's stages are content-stamped, so the folder is what ``make``
builds from the committed files. It is not one ``make signoff`` from an
empty ``build/``, which the specification asks of a release: on this
machine a whole run would take about 9 to 11 hours.

The top's record (``runs/signoff.csv``) was renewed on K1 before the
run (``signoff/bfe_top_K1_record_s18.txt``), since its setup lay outside
the record band around J2's.

2 Stage times
=============

The table gives each stage's wall time as ``make`` reported it, in
seconds, against C4's, which ran on a machine about 1.5 times as fast.

=========================  =======  =======
Stage                      C4       M1
=========================  =======  =======
Tile ECO                   2,156    3,452
Tile touch-up              1,008    1,312
Tile final files           130      149
Tile GDS                   25       29
Tile views                 164      170
Top GDS                    50       57
Tile sign-off              2,266    2,804
Top sign-off               --       not saved
=========================  =======  =======

3 Sign-off
==========

Both runs used the release bars, side by side (tile ``-j 6``, top
``-j 8``), with the project's reports beside them. The tile
(``signoff/bfe_tile_M1.txt``), 04:01 to 04:48 UTC::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's run started at 04:01 UTC with ``--out build/signoff/bfe_top``.
By 06:12 UTC its log showed these checks passed: rebuilt, lock, size,
structure, design, equiv, bench, coverage, gatesim, crossings, rtl,
power, mutants, grid, lvs, placement, ir, macros, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc and
routing. drc was still running, and levels, goals and record had not
started. The session ended before the run's verdict was read or its
report saved, and the machine was replaced, so the top of M1 has no
verdict and no excerpt in ``signoff/``.

4 The project's reports
=======================

``make signoff-reports`` ran on M1's final databases from 04:02 UTC:

- ``make scan-shift-top``: 5 chains through both levels, 0 mismatches,
  ``scan_shift_top: PASS`` (04:02 to 04:24).
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout``: 6 sessions passed at each level. Tile channels
  9.94 to 10.37 um, utilization 53.5% (tile) and 52.7% (top).
- ``make report-regfile``: 30.0% of the tile's cell area, read setup
  +48.6 ps and write setup +14.4 ps at SS, as in J and C4.
- ``make flat-timing``: the sessions flat_SS_func (2,735 s) and
  flat_FF_func (2,446 s) ended with status 0, and the SS session's hold
  on flat paths equalled the top's own. The two shift sessions were
  running when the session ended, and their results were not saved.

5 Not done
==========

- The top's verdict and the shift sessions of flat timing, lost with the
  machine (sections 3 and 4).
- M1 is superseded by the IRQ event mend of commit ``d6ea9a6``, which
  changes the top's RTL again.
- No release run: M1 is put together from two runs of the same commit,
  as section 1 says.
- The top's worst setup path keeps a hold cell that sign-off does not
  need (``probes_s18/README.rst``). No ECO was made.
