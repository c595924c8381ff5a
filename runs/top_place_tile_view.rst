.. ===========================================================================
.. top_place_tile_view.rst : first top placements against the tile's view
.. ===========================================================================

=================================
Top placement and the tile's view
=================================

1 Result
========

The first complete top placement ended 1.7 ns short. Its worst path ran from
the broadcast register to a tile in the north row::

    u_bcast.ld_data[17]$_DFF_P_/QN       54.1    54.1
    max_cap639/Y (BUFx24_ASAP7_75t_SL)   35.0   478.0
    g_tile[12].u_tile/ld_data[17]      1010.4  1488.3   (slew 3043.9)
    macro clock tree delay            -1155.3
    slack (VIOLATED)                              -1735.6

2 Causes and fixes
==================

The tile's view was written from the placed tile, whose clock net has no
buffers. It gave the clock pin a load of 1,215 fF and an internal clock
latency of 1,155 to 1,736 ps. The view is now written after a stock clock
tree is built in the view's own session (kept out of the tile's database),
one corner a session. Its latency is 205 to 278 ps at SS.

The tile's input registers lay up to 70 um from their pins, so each tile
pin loaded the broadcast with 13 to 15 fF. They now sit on their pins (see
the tile's record on port registers), and the pin load is 0.8 fF.

The broadcast and configuration buses reach all 16 tiles. Repair left one
BUFx24 driving eight tile pins over 1.2 ns of wire, because the view's pins
carry no slew limit. Both levels' constraints now set the library's 320 ps
limit on the whole design, and the top's repair splits wires longer than
150 um.

The tile's view puts its internal clock latency into every output arc, while
the top's clock is ideal at placement. The 65 registers that capture tile
outputs are balanced to the tiles' flops in the clock plan, so the top's
placement gives them the tile's mean latency (239 ps) as an ideal latency.
That stays out of the sign-off constraints.

=========================  =============  ===============  ===============
Figure (top, SS)           First view     Tree estimate    Slew limit
=========================  =============  ===============  ===============
Worst setup slack          -1,735.6 ps    -921.3 ps        -679.6 ps
Total negative slack       -2,495.0 ns    -416.5 ns        -14.0 ns
Violating endpoints        2,818          1,032            87
Hold (ideal clocks)        -962.0 ps      -6.1 ps          -191.1 ps
Cells                      13,777         14,881           16,354
SLVT share                 9.8%           11.0%            7.0%
=========================  =============  ===============  ===============

3 Remaining paths
=================

After these fixes the worst paths are in the RTL's structure and not in the
placement:

* ``bfe_drain``: tile ``dr_data`` to ``u_drain.capture_data``. The 16 tiles'
  data pass a one-hot AND-OR chain of one AO22 and seven AO221 gates in
  series, which visits the tiles one after another across the array, about
  1.5 mm of wire in one cycle.
* ``bfe_h_in``: ``h_last`` and ``h_valid`` to ``u_h_in.beat_index`` and
  ``u_h_in.h_ready``. The inputs are not registered at the pins, and six
  gates follow the 450 ps input budget.
* ``bfe_quant``: ``u_drain.capture_data`` to ``u_quant.q1_im`` and
  ``q1_re``, eleven gates after a capture register that is clocked late by
  plan and placed near the tiles.

4 Not checked
=============

Hold at the top is not repaired before the tree. The view's latency comes
from a stock tree, not from the tile's own clock stage.
