.. ===========================================================================
.. top_place_twelve_tiles.rst : placement with twelve tiles
.. ===========================================================================

==============================
Placement with twelve tiles
==============================

1 Cause
=======

The tile placed at about 71,500 cells, three times the planned 24,000, so
twelve tiles come nearest the planned 396,000 placed cells and ``NUM_TILES``
became 12. Four columns and three rows of the 1.71:1 tile no longer fit a
1.1:1 top outline at 52%, because the array would have been wider than the
core. The top RTL was also restructured at the same time (drain collection
by column, registered H inputs, an extra quantizer stage and per-column load
copies), after P3 to P11 showed those paths as the limit.

2 Fix
=====

The tile's aspect became 1.36:1, derived in ``flow/bfe_tile/settings.tcl``
from the top outline, and the top's array became four by three. The tile was
placed again (T8) and the top synthesized and placed with the new RTL (P12)::

    level                    bfe_top
    cells                    16242
    block_area_um2           195882.9
    core_area_um2            379697.7
    utilization_pct          52.6
    setup_wns_ps             0.0
    hold_wns_ps              -202.5

The table compares the runs before and after.

=========================  =============  =============  =============  =============
Figure                     T7 (tile)      T8 (tile)      P11 (top, 16)  P12 (top, 12)
=========================  =============  =============  =============  =============
Worst setup slack (SS)     -2.3 ps        +1.2 ps        0.0 ps         0.0 ps
Hold before repair         -9.8 ps        -11.4 ps       -208.3 ps      -202.5 ps
Placed cells               71,565         71,528         17,281         16,242
Core area                  15,428 um2     15,395 um2     503,600 um2    379,698 um2
=========================  =============  =============  =============  =============

``make check-floorplan`` and ``make check-floorplan-top`` pass on both
databases, and ``signoff run --early`` gives PARTIAL with sdc, constrained
and exceptions passing at both levels (the tile on its placed database, the
top on its synthesized netlist).

3 Not checked
=============

Hold is not repaired before the clock tree. The tile's views used by the top
come from a stock clock tree built in the view session, and are estimates.
