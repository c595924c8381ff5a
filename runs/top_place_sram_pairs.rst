.. ===========================================================================
.. top_place_sram_pairs.rst : SRAM pairs moved toward the strip's middle
.. ===========================================================================

==================================
Top SRAM pairs nearer the middle
==================================

1 Result
========

With the RTL's drain and H input reworked, the top's remaining failures were
control paths of the H input and the scheduler. About half of each path was
wire, because the H pair sat 24 um from the west core edge and the report
pair 24 um from the east, while the scheduler and the array interface work in
the middle of a strip 745 um wide::

    Startpoint: u_h_in.in_valid$_SDFF_PN0_
    Endpoint: u_h_in.tones_stored[4]$_SDFFE_PP0P_
     2  121.0  461.4 v wire938/Y (BUFx12f_ASAP7_75t_SL)
     2  107.7  891.2 ^ wire427/Y (BUFx16f_ASAP7_75t_SL)
                -255.9   slack (VIOLATED)

2 Fix
=====

Each pair is now centred at a fraction of the core width (0.3 for the H
banks, 0.7 for the V and singular-value stores), still in its own half and
still facing its partner. The H and report pins follow their pairs. The
pass-through stage keeps its bands at the strip's ends.

=========================  ==================  ==================
Figure (top, SS)           Pairs at the ends   Pairs at 0.3, 0.7
=========================  ==================  ==================
Worst slack before repair  n/a                 -33.6 ps
Worst setup slack          -255.9 ps           0.0 ps
Total negative slack       -2.8 ns             0
Violating endpoints        37                  0
SLVT share                 3.2%                0.2%
Slew violations            1                   0
=========================  ==================  ==================

3 Not checked
=============

The top's views of the tile are placed estimates, and the drain capture
registers carry the tile's latency as an ideal latency. Hold, the clock tree
and routing congestion around the pairs are not judged yet.
