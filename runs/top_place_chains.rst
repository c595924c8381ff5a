.. ===========================================================================
.. top_place_chains.rst : top scan stitching missed escaped names
.. ===========================================================================

===============================
Top scan chains and flop names
===============================

1 Result
========

The first top placement stopped after global placement, while stitching::

    scan chain 0: 14 top flops, then the tiles
    scan chain 4: 29 pclk flops
    Error: place.tcl, 22 2262 scan flops are clocked by neither clk nor pclk

2 Cause and fix
===============

The chains take the flops of each clock from ``all_registers -clock``.
Their timer names were compared with database names, which keep the
Verilog escapes (``g_tile\[0\].u_tile``), so only names without brackets
matched. The script now maps each timer instance to its database instance
(``sta::sta_to_db_inst``). The stitching also refuses to go on when any scan
flop is left out, which is how the fault was seen.

=================  ==========  ==========
Chain              Before      After
=================  ==========  ==========
0 to 3, each       14 flops    555 flops
4 (pclk)           29 flops    125 flops
=================  ==========  ==========
