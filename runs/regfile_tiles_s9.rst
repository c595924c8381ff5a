.. ===========================================================================
.. regfile_tiles_s9.rst : register file of each tile instance at SS
.. ===========================================================================

=====================================
Register file of each tile instance
=====================================

1 Method
========

The tile's own report (``make report-regfile``, ``scripts/regfile_report.tcl``)
times the routed tile alone with its SPEF and functional constraints at SS.
Flat timing (``scripts/flat_timing.tcl``) now adds the same three path
classes for each of the twelve instances in the flat session at SS in the
functional mode: read paths from the 1,024 entry flops, write paths to
them, and write paths to the enables of the entries' clock gates. It fails
if an instance has other than 1,024 entry flops or no gate enable, if a
class has no path, or if a slack is negative. The area share is the same in
every instance, since all twelve are the one hardened tile.

2 Results
=========

Both runs read T25 (tile) and P16 (top). The table gives the slacks in
picoseconds.

==================  ======  ======  =======  ======  ======  =======
Tile                Read    Write   Enable   Read    Write   Enable
                    setup   setup   setup    hold    hold    hold
==================  ======  ======  =======  ======  ======  =======
Tile alone          75.4    7.5     3.6      21.7    10.2    355.1
g_tile[0].u_tile    77.1    9.2     5.3      21.6    11.9    356.8
g_tile[1].u_tile    77.0    9.2     5.2      21.6    11.9    356.8
g_tile[2].u_tile    77.1    9.2     5.3      21.6    11.9    356.8
g_tile[3].u_tile    77.1    9.3     5.3      21.6    12.0    356.9
g_tile[4].u_tile    77.0    9.1     5.2      21.6    11.9    356.8
g_tile[5].u_tile    77.1    9.2     5.3      21.6    11.9    356.8
g_tile[6].u_tile    77.1    9.3     5.3      21.6    12.0    356.9
g_tile[7].u_tile    77.0    9.1     5.2      21.6    11.9    356.8
g_tile[8].u_tile    77.1    9.3     5.3      21.6    12.0    356.9
g_tile[9].u_tile    77.1    9.3     5.3      21.6    12.0    356.9
g_tile[10].u_tile   77.1    9.3     5.3      21.6    12.0    356.9
g_tile[11].u_tile   77.1    9.3     5.3      21.6    12.0    356.9
==================  ======  ======  =======  ======  ======  =======

The register file holds 29.8% of the tile's cell area (2,490.2 of 8,369.0
um2 with taps, T25). Inside the array the setup and write-hold
slacks are 1.6 to 1.7 ps better than alone. The cause was not traced. The
spread among the twelve instances is 0.1 ps.

The whole flat session took 1,180 s with two threads beside other runs.
Its other figures did not change: setup +5.2 ps and hold +9.8 ps overall.

3 Bad input
===========

With ``FLAT_REGFILE_PREFIX=u_regfile/g_entryX`` the session found no entry
flops and failed, with exit status 1::

    FAIL  regfile: g_tile[11].u_tile has 0 entry flops and 0 gate enables under u_regfile/g_entryX, expected 1024 and some
    flat_timing: SS func FAILED, 12 failures
