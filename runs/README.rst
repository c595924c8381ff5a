.. ===========================================================================
.. README.rst : record of implementation runs
.. ===========================================================================

===============================
Luverne-BFE implementation runs
===============================

1 Runs
======

Each run below took one level from its synthesized netlist through
floorplan, power grid, scan insertion and placement (``make tile-place``,
``make top-place``). Timing is at SS (WC Liberty, 0.63 V, 100 C) with 5%
on-chip variation, 30 ps setup uncertainty and ideal clocks, on placement
estimates of the wires. Hold is shown before any hold repair, which comes
after the clock tree. No run has been routed, so global-route overflow and
DRC count are not yet available (n/r). The top's runs use a placed estimate
of the tile's views, so every top figure is an estimate, and so is every
figure that rests on the SRAMs' typical-only views.

The table lists every run that decided something. Cell area is that of the
standard cells.

=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================
Run    Level   Stage reached         Cells   Util.  WNS (ps)     TNS (ns)      Hold (ps)  Ovfl  DRC  Area um2    Record
=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================
T1     tile    RTL read (failed)     --      --     --           --            --         n/r   n/r  --         tile_synth_frontend.rst
T2     tile    timing repair (stop)  76,810  n/a    -915         n/a           n/a        n/r   n/r  n/a        tile_place_scan_enable.rst
T3     tile    placed                76,876  52.4%  +1.1         0             -2.6       n/r   n/r  8,592      tile_place_first.rst
T4     tile    placed                73,683  52.5%  +1.4         0             -6.7       n/r   n/r  8,287      tile_place_port_registers.rst
T5     tile    placed                73,435  52.4%  +1.6         0             -12.6      n/r   n/r  8,265      tile_place_port_registers.rst
T6     tile    placed                71,504  52.4%  +1.2         0             -12.7      n/r   n/r  8,086      (current)
P1     top     netlist (unreadable)  --      --     --           --            --         n/r   n/r  --         top_synth_blackbox.rst
P2     top     scan stitch (failed)  --      --     --           --            --         n/r   n/r  --         top_place_chains.rst
P3     top     placed                13,777  52.4%  -1,735.6     -2,495.0      -962.0     n/r   n/r  3,748      top_place_tile_view.rst
P4     top     placed                14,881  52.5%  -921.3       -416.5        -6.1       n/r   n/r  3,877      top_place_tile_view.rst
P5     top     placed                16,354  52.6%  -679.6       -14.0         -191.1     n/r   n/r  4,297      top_place_tile_view.rst
P6     top     placed                16,268  52.6%  -683.3       -12.1         -187.7     n/r   n/r  4,260      top_place_scan_links.rst
P7     top     placed                17,132  52.7%  -648.3       -15.6         -190.4     n/r   n/r  4,423      top_place_unit_regions.rst
P8     top     placed                16,641  52.6%  -682.1       -12.3         -194.8     n/r   n/r  4,308      (current)
=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================

The tile's RTL changed between T3 and T6, which accounts for the changes in
its cell count. The floorplan check (``make check-floorplan``) was also run
on broken databases, as recorded in check_floorplan_bad_input.rst.

2 Current state
===============

The tile (T6) meets the placement goal. It has 71,227 cells after synthesis
(7,699 um2), a core of 162.4 x 95.0 um at 50% of synthesized area, and
52.4% utilization once placed, with 0.8% of its cells in SLVT. Its placement
takes about 160 s on 8 threads. The register file holds 29.6% of the tile's
cell area. Its worst read path has 188.6 ps of slack and its worst write path
8.1 ps (``build/bfe_tile/4_place.modules.rpt``).

The top (P8) misses the goal by 632 ps. Its core is 744.3 x 676.1 um at 52%
with the tiles and SRAMs counted, which leaves an array inset of 28.0 um and
a south strip of 257.3 um. The 54 failing endpoints lie on three RTL paths,
described in top_place_tile_view.rst: the drain capture in ``bfe_drain``
(24 endpoints, down to -682 ps), the quantizer after it in ``bfe_quant``
(17, down to -103 ps) and the H input in ``bfe_h_in`` (10, down to -261 ps),
with three more on ``u_report.busy_count`` and the ``h_ready`` port. Its
placement takes about 6 minutes on 8 threads.

The pictures ``bfe_tile_place.png`` and ``bfe_top_place.png`` show the two
placed levels.

3 Not checked
=============

Neither level has a clock tree, so clock skew, insertion delay and hold are
not judged. The tile's views are written from a stock tree built in the view
session only. The power grids were built but their drop was not analyzed.
pdngen removed some M5 to M6 vias of the top's grid next to the tile array
(PDN-0195), which the grid check after placement has not yet looked at.
