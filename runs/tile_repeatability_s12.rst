.. ===========================================================================
.. tile_repeatability_s12.rst : run record, repeatable build of the tile
.. ===========================================================================

===============================
Repeatable build of the tile
===============================

1 Change
========

The tile's tree stage ran ``optimize_mirroring`` in the session in which
the tree was built and repaired. The top's placement and tree stages had
given different edge cells in that position from equal input
(``top_repeatability_s10.rst``), and one rebuild of the tile had differed
from C1 from its tree stage on. Since commit ``d90c2fb`` the tile's tree
stage writes ``5_cts_legal.odb``, and ``tile_cts_mirror.tcl`` mirrors the
cells in a session of its own and writes ``5_cts.odb``, as the top's
``top_cts_mirror.tcl`` does.

2 Builds
========

The builds ran ``make`` with ``FLOW_THREADS=8`` from an empty build
folder in a clone of their own, and runs a and b ran a copy of
``tile_grt.tcl`` on 8 threads with a ``write_db`` after each step. All of
them ran beside two to four other runs of 4 to 8 threads, so that the 15
cores were oversubscribed for most of the session.

=========  ==========  ===================================================
Build      Commit      Stages
=========  ==========  ===================================================
rebuild    c6c8ff5     synthesis to GDS (release 1.0.1's flow)
A          ab74f7e     synthesis to views (candidate of this session)
B          ab74f7e     synthesis to detailed route, stopped there
a, b       ab74f7e     global route alone, from A's ``5_cts.odb``, with
                       the database saved after each step
=========  ==========  ===================================================

The rebuild of ``c6c8ff5`` equals C3 in every file that C3's record lists
(``repeatability_s11/``), from ``1_synth.v`` to ``8_final.gds``, SPEF
files apart from their ``*DATE`` lines. The divergent rebuild of the
last record (section 6 of ``top_repeatability_s10.rst``) was therefore
not reproduced.

Builds A and B of the new flow are equal up to and including the tree
stage.

====================  ==============  ==============  =========
File                  A               B               Result
====================  ==============  ==============  =========
``1_synth.v``         ee8c3b919b52    ee8c3b919b52    equal
``4_place.odb``       edb5292ad0f7    edb5292ad0f7    equal
``5_cts_legal.odb``   7fc07f3d5453    7fc07f3d5453    equal
``5_cts.odb``         dbaeb1f1cf6d    dbaeb1f1cf6d    equal
``6_grt.odb``         395a9de7e086    692ed17967ee    differs
``7_drt.odb``         --              --              differs
``7_drt.spef``        2873b6df5943    2873b6df5943    equal
====================  ==============  ==============  =========

Both builds mirrored 28,464 cells. The global-route stage gave B's
database in three runs (B, a and b) and A's in one, from the same
``5_cts.odb``. Runs a and b were equal after every saved step, and their
last database equals B's.

3 What differs
==============

A's and B's ``6_grt.odb`` differ in 511 bytes in two places of the file.
The DEF and the routing guides written from them are equal, as are every
instance's name, master, location, orientation and status, every net's
name, type and order of pins, and every port. A database read and
written again keeps the difference. The first place lies shortly after
the block's name in the file, where two values of a table of small
indices are swapped. The second lies among the repair's new nets
(``net1106`` to ``net1111``), where a list of small indices is shifted by
one. Both look like the order of entries in the block's name tables,
which depends on the order in which nets were made and removed. The step
that orders them differently in one run of four was not found, and the
routed wires that follow are the same: ``7_drt.spef`` of A and B is equal,
while ``7_drt.odb`` differs in the same 511 bytes.

4 Not checked
=============

Build B was stopped after detailed routing to free memory and cores for
the candidate builds, so the ECO, touch-up, final files, GDS and views of
two builds of the new flow were not compared. Whether the difference in
the name tables reaches the final DEF, netlist, GDS or views was
therefore not shown. The item stays open.
