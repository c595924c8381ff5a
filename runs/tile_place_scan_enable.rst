.. ===========================================================================
.. tile_place_scan_enable.rst : scan enable timed at speed in the flow SDC
.. ===========================================================================

=================================
Tile placement and scan enable
=================================

1 Result
========

The first tile placement reached timing repair with a worst slack of
-915 ps, and was stopped there. The worst paths all began at ``scan_en``:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_seq/pending_im[10]$_SDFF_PP0_
      600   600 v input external delay
     1829 v u_seq/pending_im[10]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
     -915   slack (VIOLATED)

2 Cause and fix
===============

The flow SDC leaves ``scan_en`` and ``test_mode`` free so that repair sees
the shift paths, but it also gave them the 600 ps port budget at 1 GHz.
``scan_en`` reaches every scan flop and clock gate (about 3,500 loads), so
repair_design built a chain of 24 buffers and timing repair then chased it.
Scan enable is static at speed and is timed in the shift mode at 10 ns.

The flow SDC now gives ``scan_en`` and ``test_mode`` no delay, and the chain
ends only a minimum delay, so that hold is repaired on them and setup is left
to the shift mode. With ``scan_en`` held low the same database showed the
functional figure:

=======================  ==========  ==================
Figure (before repair)   As run      scan_en held low
=======================  ==========  ==================
Worst setup slack        -915 ps     -282 ps
Total negative slack     n/a         -168.0 ns
Worst path               scan_en     writeback to entry
=======================  ==========  ==================

3 Not checked
=============

The stopped run wrote no placed database and no report.
