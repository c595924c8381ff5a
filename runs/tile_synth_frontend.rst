.. ===========================================================================
.. tile_synth_frontend.rst : tile synthesis stopped at the RTL reader
.. ===========================================================================

=====================================
Tile synthesis and the RTL front end
=====================================

1 Result
========

The first tile synthesis stopped while Yosys read the register file. The
default Verilog front end does not take an immediate assertion with an else
branch::

    rtl/tile/bfe_regfile.v:83: ERROR: syntax error, unexpected TOK_ELSE, expecting ';'

2 Cause and fix
===============

The register file checks its write ports with ``assert ... else $error``,
which the testbench needs. Both levels now set ``SYNTH_HDL_FRONTEND = slang``,
which reads the full language and drops assertions for synthesis
(``--ignore-assertions`` in the ORFS slang call).

The following table compares the two runs.

==================  ====================  =====================
Item                Yosys front end       slang front end
==================  ====================  =====================
Stage reached       RTL read (failed)     netlist
Cells               none                  76,606
Cell area           none                  8,204 um2
Run time            1 s                   71 s
==================  ====================  =====================

3 Not checked
=============

Equivalence of the slang netlist with the RTL is left to sign-off.
