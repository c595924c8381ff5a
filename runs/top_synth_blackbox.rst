.. ===========================================================================
.. top_synth_blackbox.rst : tile black box carried a parameter
.. ===========================================================================

==================================
Top netlist and the tile black box
==================================

1 Result
========

The top synthesized, but OpenROAD refused its netlist::

    [ERROR STA-0171] build/bfe_top/1_synth.v line 51063, syntax error

Each tile instance was written with a parameter that the tile does not
have::

    bfe_tile #(
      .k(32'b00000000000000000000000000000011)
    ) \g_tile[0].u_tile  (

2 Cause and fix
===============

slang passes the tile's module-level ``genvar k`` to every black-box
instance as a parameter. OpenROAD's and OpenSTA's netlist readers take no
parameters. A canonicalize hook of the top's synthesis now removes it
(``setparam -unset k t:bfe_tile``). If the tile's genvar is renamed, the
netlist read fails again in the same way.

==================  =====================  =====================
Item                Before                 After
==================  =====================  =====================
Stage reached       netlist, not readable  floorplan
Parameters on tile  16                     0
==================  =====================  =====================
