.. ===========================================================================
.. top_place_unit_regions.rst : regions for the strip's units, dropped
.. ===========================================================================

===================================
Regions for the south strip's units
===================================

1 Trial
=======

Regions held the H input between the H banks, the quantizer and report
between the V and singular-value stores, and the broadcast and drain
registers under the middle channel. Only cells that keep their unit's name
could join a region, which after flat synthesis are mostly registers. The
first legalization stopped::

    [ERROR DPL-0036] Detailed placement failed.

Unnamed gates that global placement had put inside a region could not leave
it within the legalizer's stock reach. With a reach of 2,000 sites and 400
rows the run finished.

2 Result
========

The registers went into their regions while their unnamed logic stayed
outside, so the regions stretched the paths between them. The figures
without regions come from the following run, which kept the output buffers
and the longer reach.

=========================  ==================  ==================
Figure (top, SS)           Without regions     With unit regions
=========================  ==================  ==================
Worst setup slack          -682.1 ps           -648.3 ps
Total negative slack       -12.3 ns            -15.6 ns
u_h_in.h_ready             -92.9 ps            -399.8 ps
u_reset_ctrl.tile_root_n   met                 -18.4 ps
=========================  ==================  ==================

The unit regions were dropped. The pass-through bands stay, since each of
their registers has a single pin to stay by. The legalizer's longer reach
stays too.

3 Second trial
==============

The registers that the H and report ports reach within two gates were then
moved onto their pins, as the pass-through stage's are. Those ports feed
logic before any register, so the search also caught logic registers such
as ``u_h_in.h_ready`` and the singular-value read registers, and pulled them
away from their loads.

=========================  ==================  ==================
Figure (top, SS)           Pass-through only   H and report too
=========================  ==================  ==================
Worst setup slack          -681.8 ps           -681.8 ps
Total negative slack       -12.1 ns            -18.0 ns
Violating endpoints        58                  196
u_h_in.h_ready             -90.8 ps            -448.6 ps
=========================  ==================  ==================

Only the pass-through registers are moved to their pins.
