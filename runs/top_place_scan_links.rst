.. ===========================================================================
.. top_place_scan_links.rst : lockup latches and pins by the SRAM pairs
.. ===========================================================================

=======================================
Top scan links and pins of the H input
=======================================

1 Result
========

With scan enable left free in the flow's constraints, the link from each of
the top's four chain segments into tile 0 was timed at speed. A lockup latch
opens on the falling edge, so its output has half a cycle::

    scan_lockup_3/Q (DLLx3_ASAP7_75t_SL)    71.0   571.0
    wire4994/Y (BUFx16f_ASAP7_75t_SL)       70.6  1163.0
    g_tile[0].u_tile/scan_in[3] (bfe_tile)  23.5  1186.5
    slack (VIOLATED)                                -255.8

The latches had been placed at the last flop of each segment, up to 700 um
from tile 0. The H input's pins were spread over the west half, and the
output pins of the pass-through stage broke the slew limit.

2 Fixes
=======

Each lockup latch is now placed at the pin it drives (tile 0's
``scan_in[i]`` at the top, the tile's own ``scan_out[i]`` inside the tile).
The last flop's path to the latch has a whole cycle. The H pins lie under
the H banks and the logic between them and the report pins under the V and
singular-value stores, each with its handshake in the middle of its bus.
Repair of slew and load runs once more after timing repair, and the top's
outputs get a BUFx4 each.

=========================  ================  ================  ================
Figure (top, SS)           Before            Latch at pin      Output buffers
=========================  ================  ================  ================
Worst setup slack          -679.6 ps         -683.3 ps         -682.1 ps
Total negative slack       -14.0 ns          -12.1 ns          -12.3 ns
Scan link into tile 0      -255.8 ps         met               met
Slew violations            110               79                3
=========================  ================  ================  ================

The worst slack stays with the drain capture path described in the record
of the first top placements.

3 Later change
==============

A later run showed the link between two tiles of a westbound row short by
10 ps: the tile's ``scan_out`` sat at its east end and the next tile's
``scan_in`` at its west end, two tile widths away, with half a cycle from the
latch. The tile's chain ends now sit on either side of its clock pin, so that
every link is about one tile wide in either direction, and the links meet
timing.
