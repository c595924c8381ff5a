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
T6     tile    placed                71,504  52.4%  +1.2         0             -12.7      n/r   n/r  8,086      --
T7     tile    placed                71,565  52.4%  -2.3         -0.002        -9.8       n/r   n/r  8,089      top_place_twelve_tiles.rst
T8     tile    placed                71,528  52.5%  +1.2         0             -11.4      n/r   n/r  8,085      top_place_twelve_tiles.rst
P1     top     netlist (unreadable)  --      --     --           --            --         n/r   n/r  --         top_synth_blackbox.rst
P2     top     scan stitch (failed)  --      --     --           --            --         n/r   n/r  --         top_place_chains.rst
P3     top     placed                13,777  52.4%  -1,735.6     -2,495.0      -962.0     n/r   n/r  3,748      top_place_tile_view.rst
P4     top     placed                14,881  52.5%  -921.3       -416.5        -6.1       n/r   n/r  3,877      top_place_tile_view.rst
P5     top     placed                16,354  52.6%  -679.6       -14.0         -191.1     n/r   n/r  4,297      top_place_tile_view.rst
P6     top     placed                16,268  52.6%  -683.3       -12.1         -187.7     n/r   n/r  4,260      top_place_scan_links.rst
P7     top     placed                17,132  52.7%  -648.3       -15.6         -190.4     n/r   n/r  4,423      top_place_unit_regions.rst
P8     top     placed                16,641  52.6%  -682.1       -12.3         -194.8     n/r   n/r  4,308      top_place_scan_links.rst
P9     top     placed                16,687  52.6%  -681.8       -18.0         -206.7     n/r   n/r  4,313      top_place_unit_regions.rst
P10    top     placed                17,590  52.6%  -255.9       -2.8          -209.6     n/r   n/r  4,494      top_place_sram_pairs.rst
P11    top     placed                17,281  52.6%  0.0          0             -208.3     n/r   n/r  4,387      top_place_twelve_tiles.rst
P12    top     placed                16,242  52.6%  0.0          0             -202.5     n/r   n/r  3,830      top_place_twelve_tiles.rst
=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================

The RTL changed between runs (the tile between T3 and T7, the top before
P10 and P11), which accounts for the changes in cell count. From T7 on, the
tile's chain ends sit beside its clock pin. The floorplan check
(``make check-floorplan``) was also run on broken databases, as recorded in
check_floorplan_bad_input.rst.

2 Current state
===============

Both levels meet the placement goal (worst setup slack no worse than
-50 ps at SS). The current runs are T8 and P12, made with 12 tiles at commit
a05a202 and later.

The tile (T8) has 71,528 placed cells (8,085 um2 of cell area) in a core of
15,395 um2 at 1.36:1, and 52.5% utilization once placed, with 0.7% of its
cells in SLVT. The register file holds 30.4% of the tile's cell area. Its
worst read path has 167.1 ps of slack and its worst write path 6.8 ps
(``build/bfe_tile/4_place.modules.rpt``). Placement takes about 150 s on 8
threads.

The top (P12) holds 12 tiles four wide and three high and 16,242 cells of its
own. Its core is 379,698 um2 at 52.6% with the tiles and SRAMs counted. It
meets timing with no cell in SLVT. Placement takes about 4 minutes on 8
threads.

The pictures ``bfe_tile_place.png`` and ``bfe_top_place.png`` show the two
placed levels.

3 Not checked
=============

Neither level has a clock tree, so clock skew, insertion delay and hold are
not judged. The tile's views are written from a stock tree built in the view
session only. With that tree the tile's shortest period is 1,223 ps, against
1,000 ps with ideal clocks. The cause of that skew has not been traced; the
32 clock gates of the register file entries are the first suspect. The top's drain capture
and tile status registers are timed with the tile's latency as an ideal
latency, which the clock stage must build. The power grids were built but their drop was not analyzed.
pdngen removed some M5 to M6 vias of the top's grid next to the tile array
(PDN-0195), which the grid check after placement has not yet looked at.
