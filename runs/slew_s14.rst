.. ===========================================================================
.. slew_s14.rst : run record, the tile's slew misses and build H
.. ===========================================================================

=========================================
The tile's slew misses and candidate H
=========================================

1 Tile G in sign-off
====================

Tile candidate G, built with ``main``'s flow of session 13 (commit
``c34a152``, the flow of ``7194345``), was taken from its touch-up to its
final files, GDS and views, and ``signoff run signoff/bfe_tile.toml -j 6``
ran on it whole (``runs/signoff/bfe_tile_G_s14.txt``). Every check passed
but two:

- slack: its only failing item is the pending row ``bfe_tile:slack``, with
  nothing failing under it. Setup at SS read +13.0 ps, hold +25.2 /
  +15.2 / +9.3 ps at SS / TT / FF.
- electrical: two pins over the 320 ps slew limit at SS,
  ``_1181_/A`` at 330.7 ps and ``u_regfile/_21821_/A`` at 323.3 ps.

Its other figures: cell area 8,185.7 um2 (goal at most 8,237), power
10.40 mW at TT on the workload (C3 10.38 mW), port-register skew 42.7 /
29.0 / 21.2 ps at SS / TT / FF, clock-pin slew 51.6 ps at TT on
``u_regfile/read_data[78]``, and the record check passed.

2 Causes
========

A session on G's databases with the SPEF of each stage (slew at SS, at
the far pin):

============================  =========  =========  ==========  ========
Pin                           7_drt      7_eco      7_touchup   sign-off
============================  =========  =========  ==========  ========
``_1181_/A``                  289.8      300.6      330.7       330.7
``_1176_/A``                  238.6      347.2      224.8       --
``u_regfile/_21821_/A``       313.5      322.1      323.3       323.3
============================  =========  =========  ==========  ========

- ``_1181_/A`` is the far pin of ``ld_data_q[31]``'s inverted output, a
  102 um wire from an SDFHx1 at the tile's load side to an inverter at
  x = 117 um. The wire of ``ld_data_q[36]`` runs beside it to ``_1176_``.
  The touch-up made ``ld_data_q[36]`` an SDFHx2 (``_1176_/A`` 347.2 ps
  after the ECO) and routed its net again; the new wire raised the
  coupling on ``ld_data_q[31]``'s, and ``_1181_/A`` went from 300.6 to
  330.7 ps. The touch-up did not time slew after its own routing.
- ``u_regfile/_21821_/A`` is the input of a BUFx6f on ``write_data[109]``,
  driven by an OAI21x1 about 97 um away. The kit has no stronger OAI21
  of that kind, so the touch-up's sizing could not mend it, and the ECO's
  repair, which may still add buffers, saw 313.5 ps on the detailed
  route, under the limit, before its own routing took the pin to
  322.1 ps.

3 Changes (commit ``5c1b288``)
==============================

- ``flow/scripts/eco.tcl``: ``repair_design -slew_margin 5``, so that
  the ECO buffers the nets over 304 ps (the touch-up's search limit)
  before it routes every net again.
- ``flow/scripts/touchup.tcl``: after its routing and extraction the
  touch-up reads the slew again; while a pin is over 320 ps, the drivers
  over the 305 ps search limit are made stronger and their nets routed
  and extracted again, at most twice.

4 Trials
========

Both trials started from G's detailed route (``7_drt.odb``), at 8
threads.

H, both changes: the ECO found 80 nets over 304 ps (G: 46 over 320) and
added 108 buffers (G: 66); after the ECO setup read +14.4 ps and hold
-19.6 ps (G: +3.0 and -21.1). The touch-up made 7 drivers stronger,
added 39 hold cells, and its check after routing found no pin over
320 ps, so it routed once. Touch-up: setup +13.3 / +151.3 / +203.5 ps
and hold +25.2 / +15.3 / +9.5 ps at SS / TT / FF. Its final electrical
report is empty, and ``signoff run signoff/bfe_tile.toml --only
slack,electrical,clocks,power`` passed electrical and clocks; slack
failed only on the pending row.

G2, the touch-up change alone, on G's own ECO: the touch-up as in G
(26 drivers made stronger), then its check after routing found 2 pins
over 320 ps; the second pass made ``ld_data_q[31]`` stronger, routed
5 nets again and left one pin over, ``u_regfile/_21821_/A``, whose
OAI21x1 driver has no stronger twin. This run shows the second pass at
work and that the ECO's margin is the fix for the other pin. Its
touch-up took 1,411 s against H's 645 s.

5 Candidate H
=============

H is a clean build in a fresh clone of ``main`` with an empty ``build/``,
``make signoff FLOW_THREADS=8``. Synthesis to detailed route ran there
at ``7194345`` and gave files equal to G's (checksums below); after
``5c1b288`` the clone was brought to that commit and the tile's ECO,
touch-up, final files, GDS and views of trial H were copied in, since
they were made from the same detailed route by the same flow. The make
command then went on from the tile's sign-off and the top's synthesis.

Checksums (sha256, first 16 digits) of H's and G's tile files:

====================  ================  ================
File                  H                 G
====================  ================  ================
``1_synth.v``         ee8c3b919b520a8f  ee8c3b919b520a8f
``2_floorplan.odb``   f61335fcc038be1d  f61335fcc038be1d
``3_pdn.odb``         76d9370a9cbd2de5  76d9370a9cbd2de5
``3_scan.odb``        b708ed571b38d172  b708ed571b38d172
``4_place.odb``       edb5292ad0f79330  edb5292ad0f79330
``5_cts_legal.odb``   dbfc5ae37f9d5af5  dbfc5ae37f9d5af5
``5_cts.odb``         a84bc03cf0acc8f6  a84bc03cf0acc8f6
``6_grt.odb``         84bb6b9297f11130  84bb6b9297f11130
``7_drt.odb``         4683870f6f53920d  4683870f6f53920d
``7_drt.spef``        equal but for its ``*DATE`` line
====================  ================  ================

G's synthesis to placement were copies of A's files, so this is the first
time in release 1.1's work that the tile's synthesis and placement were
run again from an empty build and found equal.

6 H in sign-off
===============

``signoff run signoff/bfe_tile.toml -j 6`` on H, with the lock beside it
(``runs/signoff/bfe_tile_H_s14.txt``): 27 checks passed; slack failed
only on the pending row ``bfe_tile:slack``, which H had outgrown, and
rebuilt failed because ``views/`` still held G's predecessors. Figures:

========================================  ==================  ==================
Figure                                    H                   C3
========================================  ==================  ==================
Setup at SS                               +13.3 ps            +3.6 ps
Hold at SS / TT / FF                      +25.2 / +15.3 /     +10.2 / +7.8 /
                                          +9.5 ps             +3.5 ps
Worst slew at SS                          303.2 ps            312.1 ps
Clock-pin slew at TT                      49.07 ps            48.7 ps
Port-register skew at SS / TT / FF        42.5 / 28.9 /       --
                                          21.1 ps
Cell area                                 8,189.0 um2         8,317.2 um2
Power (TT, workload)                      10.402 mW           10.38 mW
Static drop                               0.226%              0.186%
Hold cells (scripts/hold_account.tcl)     432                 2,193
========================================  ==================  ==================

The worst port-register skew lies on ``ld_valid_q``, whose lead the
enable-lead step sets. The tile views of ``views/`` were then taken from
H (commit ``6593c30``) and the two tile rows of ``signoff/pending`` were
taken out.

7 The top on H's views
======================

The same ``make signoff`` went on with the top on H's views: global
route read +2.2 ps of setup at SS and +10.3 / +10.0 ps of hold; the
detailed route ended after 1,590 s. The machine was stopped during the
top's ECO, which ended every run, and its build folder was lost with the
machine. No top database after the detailed route, no top view and no
top sign-off of H exist. The next build from an empty folder is
candidate J (``runs/README.rst``).
