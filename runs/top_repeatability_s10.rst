.. ===========================================================================
.. top_repeatability_s10.rst : run record, repeatable build of the top
.. ===========================================================================

==============================
Repeatable build of the top
==============================

1 Problem
=========

Release 1.0 (commit ``3358cf8``) did not rebuild to its own sign-off. One
``make signoff`` from an empty ``build/`` at commit ``44d9a25``, with the
lock beside the clone and ``FLOW_THREADS=8``, gave SIGNOFF PASS for the
tile and SIGNOFF FAIL for the top on the rebuilt check alone: the top's
Liberty views written by that build differed from the committed ones (C1's)
in 853, 850 and 841 entries at SS, TT and FF, for example the setup
constraint of ``apb_penable`` at SS (-49.49 ps committed, -41.10 ps built).
Its placement stage mirrored 6,317 cells, against 6,314 in C1 and 6,318 in
P15, from the same inputs. Every other check passed, record included.

2 Where the builds diverge
==========================

The top was built twice more from synthesis to placement, in two clones of
commit ``44d9a25`` side by side, with ``FLOW_THREADS=8`` and C1's tile
views. A copy of ``flow/scripts/place.tcl`` saved the database after every
step (``repeatability_s10/place_steps.tcl``). The checksums, from
``scripts/stage_checksums.sh``, were:

===============================  ==============  ==============  ==============
Database                         Build a         Build b         C1
===============================  ==============  ==============  ==============
``1_synth.v``                    78644ae09cef    78644ae09cef    78644ae09cef
``2_floorplan.odb``              c7e7dcb1ffd3    c7e7dcb1ffd3    c7e7dcb1ffd3
``3_pdn.odb``                    68fbb38837d8    68fbb38837d8    68fbb38837d8
``3_scan.odb``                   db47447e3967    db47447e3967    db47447e3967
after ``buffer_ports``           bf9b93003959    bf9b93003959    --
after global placement           3d22214ee861    3d22214ee861    --
after chains (``4_1_global``)    d207b903f3b3    d207b903f3b3    d207b903f3b3
after ``repair_design``          b8ca17b49f1c    b8ca17b49f1c    --
after legalization (``4_2``)     e209e66f902c    e209e66f902c    e209e66f902c
after ``repair_timing``,         890a056433d1    890a056433d1    --
second ``repair_design`` and
second legalization
after ``optimize_mirroring``     39bab102d2d6    610ae0edc867    (C1 6,314)
===============================  ==============  ==============  ==============

``scripts/stage_checksums.sh`` returned status 1 on these two builds, with
``DIFFERS`` on ``4_place.odb`` and on the last saved step, and status 0 on
the top files of the two builds of section 5. Every database is equal up
to the last step. ``optimize_mirroring`` then
logged the same count in both builds and wrote different placements::

    build a:  [INFO DPL-0020] Mirrored 6316 instances
              [INFO DPL-0022] HPWL after           700701.1 u
    build b:  [INFO DPL-0020] Mirrored 6316 instances
              [INFO DPL-0022] HPWL after           700699.8 u

The two placements differ in the orientation of 26 cells, all at the die
edge: registers of ``u_passthru.u_east`` beside the ``pt_out`` pins and
``load_slew`` buffers that ``repair_design`` put on port nets.

3 Cause
=======

The same step was then run in new sessions that read a saved database
(``repeatability_s10/probe_*.tcl``), each probe twice:

===============================================  ==============  =========
Session reads, then runs                         Mirrored        Repeats
===============================================  ==============  =========
database before mirroring; mirroring only        6,319 (3 runs)  yes
saved after global placement; moves, chains,     6,224 / 6,228   no
repair, legalization, timing repair, mirroring
saved after chains; the same steps from repair   6,225 / 6,222   no
saved after chains; ``repair_design``,           6,230 / 6,232   no
mirroring
saved after global placement; moves, chains,     4,871 / 4,871   yes
mirroring (no repair)
saved after ``repair_design``; legalization,     6,319 / 6,319   yes
mirroring
===============================================  ==============  =========

The probes run from the repository root with ``FLOW_LEVEL``,
``FLOW_TILE_VIEWS``, ``IN_DB`` and ``OUT_DB`` set. Their first electrical
repair is a plain ``repair_design``, without the flow's
``-max_wire_length``, so their counts differ from the flow's. In the probes
that did not repeat, the databases saved before mirroring were equal, as in
the builds. ``optimize_mirroring`` is therefore not
repeatable in a session in which ``repair_design`` has inserted buffers,
while from a freshly read database it gives the same result every time.
The state that ``repair_design`` leaves in the session could not be read,
since the tool's source is not on this machine. The tree stage of the top
has the same pattern: two runs of ``top_cts.tcl`` from one placed
database, with mirroring at the end of the session, mirrored 11,502 and
11,510 cells and wrote different databases.

The tile repeated in C1 and in the run at ``44d9a25`` with the same
scripts. Its in-session mirroring happened to give the same cells as a new
session: the tile's saved legal placement, mirrored in a session of its
own, is byte-identical to its in-session result and to C1's
``4_place.odb`` (``edb5292ad0f7``).

4 Fix
=====

Mirroring now runs in a session of its own at both stages where the flow
calls it after repair at the top:

- ``flow/scripts/place.tcl`` ends with the legal placement
  (``4_3_legal.odb``), and ``flow/scripts/place_mirror.tcl`` reads it,
  mirrors, checks the placement, writes ``4_place.odb`` and the placed
  reports (both levels).
- ``flow/scripts/top_cts.tcl`` ends with the repaired, legal tree
  (``5_cts_legal.odb``), and ``flow/scripts/top_cts_mirror.tcl`` mirrors
  and writes ``5_cts.odb`` with the tree's reports.

No repair step was dropped. Two placement runs and two tree runs with the
split scripts, side by side from equal input, wrote byte-identical
databases (placement ``13633d4ab9ef``, 6,319 cells mirrored; tree
``5_cts_legal`` ``598c27820489`` and ``5_cts`` ``8c96686c8f01``, 11,509
cells mirrored), and two global-route runs from that tree gave
``dab2f36b6561`` both. The tile's placement is unchanged by the split, and
``tile_cts.tcl`` still mirrors in its own session (see 6).

5 Two clean builds
==================

Two builds of the whole flow were made with the split scripts, at
``FLOW_THREADS=8``, side by side for most of their time:

- C2, ``make tile-gds tile-views top-gds top-views`` from an empty
  ``build/`` in a fresh clone of commit ``5e38dd1`` with the lock beside
  it, 11:22 to 14:40 UTC (198 min). Its ``make signoff`` is described in
  ``clean_signoff_C2.rst``.
- C2B, ``make top-gds top-views`` in a second clone of ``5e38dd1`` whose
  ``build/bfe_tile`` held C1's tile (see 6), with an empty
  ``build/bfe_top``, 11:44 to 13:42 UTC (118 min for the top).

Every saved database and written file of the top is equal in the two
builds (``scripts/stage_checksums.sh``, SPEF without its ``*DATE`` line;
the 26 files are listed in ``repeatability_s10/top_checksums_C2B_C2.txt``).
The GDS files were compared after both had been streamed again with their
dates cleared (see 6). The tile of C2 equals C1's in every file, apart from
the GDS dates and the new ``4_3_legal.odb`` that C1 did not write.

==========================  ==============  ==============
Top file                    C2              C2B
==========================  ==============  ==============
``4_place.odb``             13633d4ab9ef    13633d4ab9ef
``5_cts.odb``               8c96686c8f01    8c96686c8f01
``6_grt.odb``               dab2f36b6561    dab2f36b6561
``7_drt.odb``               0bf2e1895dd1    0bf2e1895dd1
``7_eco.odb``               26fc376bce61    26fc376bce61
``7_touchup.odb``           cc7d868b08b8    cc7d868b08b8
``8_final.odb``             f67a4b3a2324    f67a4b3a2324
``8_final.v``               02c5ced7aee7    02c5ced7aee7
``8_final.def``             4872c39317fe    4872c39317fe
``8_final.spef``            598e2cd92622    598e2cd92622
``8_final.gds``             9481fcaaf38c    9481fcaaf38c
``views/bfe_top.lef``       a64d4efa752a    a64d4efa752a
``views/bfe_top_ss.lib``    4cf1876ca96e    4cf1876ca96e
``views/bfe_top_tt.lib``    82df65645e70    82df65645e70
``views/bfe_top_ff.lib``    1eb6fd2efaf0    1eb6fd2efaf0
==========================  ==============  ==============

C1's files differ from these from placement on, since C1 mirrored 6,314
cells in its placement session. C1's views, for comparison, were ``405ad0aa5892`` (SS), ``1e4cc4ab6fe3`` (TT) and ``e6d331f19950``
(FF).

The top's views of C2B were committed (commit ``9bf6cd5``), and the record
was renewed from C2B's databases: ``signoff run --only design, bench, size,
placement, routing, power, slack, sdc, constrained, exceptions, rebuilt,
record --record`` and, because that run had no tile run beside it and
counted the tiles' power as zero (40.5 mW), a second run of ``power``
alone with C1's tile report present (165.124 mW). Against C1 the figures
moved as the table shows, each within the record check's 2%.

=====================  ==========  ==========
Figure                 C1          C2B
=====================  ==========  ==========
Setup slack (ps)       +59.7       +60.1
Hold slack (ps)        +4.4        +6.7
Cell area (um2)        3,853.0     3,851.8
Wire length (um)       747,353     747,414
Power (mW)             165.14      165.12
Cells mirrored         6,314       6,319
=====================  ==========  ==========

The touch-up's own report gave the top +82.1 ps of setup at SS (C1:
+80.9 ps), about 21 ps above sign-off's figure in both builds, so only
sign-off's figures are compared here.

6 Open
======

The tile's placement and tree stages were left as they were, since the
split does not change the tile's placement and every clean build so far
gave the same tile. One rebuild of the tile shows that the tile is not
safe either. Build C2B first rebuilt the tile's placement (its stamp had
changed with ``place.tcl``) while C2 ran its tile synthesis and placement
beside it. Its ``4_1_global`` and ``4_2_repair`` equalled C1's, and its
logs and placed report were identical, but its legal placement
(``4_3_legal.odb``) differed from C2's and C1's in 52 bytes. Its DEF,
Verilog netlist, instance and net numbering and the pin order of every
net were equal, so the difference lies in database state that these
views do not show. Its tree stage then mirrored 29,179 cells against
29,180 and wrote a different database. C2B was stopped, given C1's tile
again with the new placement stamp, and built only the top. Two sessions
that read C2's ``4_2_repair.odb`` and ran the tile's last placement steps
gave equal databases (``17c5f6e6764b``), but these differ from the
in-session result (``d8abb860bb15``), so moving those steps into a
session of their own would change the tile and need its closure and
sign-off again. That was not done in this release.

The GDS files of two equal layouts differed in their BGNLIB and BGNSTR
dates alone (810 bytes for the tile of C1 and C2). ``flow/scripts/gds.sh``
now clears them (``flow/scripts/gds_dates.py``), as KLayout does with its
timestamps turned off. The script refused a copy of the tile's GDS cut
after 1,000 bytes (``bad record length 44 at byte 962``, status 1).
