.. ===========================================================================
.. tile_place_first.rst : first complete tile placement
.. ===========================================================================

==========================
First tile placement
==========================

1 Result
========

With scan enable left free and undelayed, the tile placed and repaired to
a positive worst slack at SS. Timing repair swapped 929 cells to SLVT and
sized 425 up, for 0.2% of area::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS   | Viol
       0*|       0 |       0 |        0 | ... | -282.085 |  -15795.6 | 1441
    final|       2 |    1354 |       66 | ... |    0.275 |       0.0 |    0
    [INFO RSZ-0051] Resized 1354 instances: 425 up, 0 up match, 0 down, 929 VT

The worst path before repair ran from the sequencer through rounding and
saturation in the writeback and the register file's write mux into an entry
flop, 29 cells deep.

2 Figures
=========

The table gives the figures before and after timing repair.

=========================  ==============  ==============
Figure                     Before repair   Placed
=========================  ==============  ==============
Worst setup slack (SS)     -282 ps         +1.1 ps
Total negative slack       -166.8 ns       0
Violating endpoints        1,441           0
Cells                      76,810          76,876
Utilization                n/a             52.4%
SLVT share                 0%              0.9%
=========================  ==============  ==============

3 Decision
==========

The synthesis settings (no adder map, ABC mapping for delay, LVT only) and
SLVT for timing repair alone are kept. The synthesized tile is 76,606 cells
against the planned 24,000, so the outline grew from the planned 106 x 62 um
to 168 x 98 um at the same 50% utilization.

4 Not checked
=============

Clocks are ideal. The clock gates of the register file entries are not
balanced by any tree yet, and hold is not repaired at placement.
