.. ===========================================================================
.. handoff_views.rst : hand-off views and files of both levels
.. ===========================================================================

=================================
Hand-off views and files
=================================

1 Views
=======

The tile's LEF and Liberty views already came from its final database,
one corner a session (``flow/scripts/tile_views.tcl``). The top now has
the same: ``make top-views`` runs ``flow/scripts/top_views.tcl`` once for
SS, TT and FF, each in a session of its own, on ``build/bfe_top/8_final.odb``
and its SPEF, with the tile's view of the same corner. The constraints
(``constraints/bfe_top.views.sdc``) hold the clocks, uncertainty, output
loads, derates and the clock-crossing exceptions of the sign-off
constraints, and leave out the driving cells and port delays, so that the
models' arcs carry neither the driver's delay nor another corner's clock
to output. The SS session also writes the LEF abstract.

The models differ by corner as they should. The clock-to-output of
``rpt_valid`` at the smallest load and slew reads 861.5 ps at SS, 640.5 ps
at TT and 513.1 ps at FF. Each session took about 20 s on P16.

2 Committed copies
==================

``make handoff`` copies the LEF and the three Liberty files of each level
into ``views/``, where they are committed. Both configurations list them
under ``[[rebuilt]]``, so sign-off compares the committed copies with the
views that the build has just written. On P16 and T25 the check passed at
both levels:

::

    signoff run signoff/bfe_tile.toml --only rebuilt,lock --out build/signoff/rebuilt_tile
    PASS  rebuilt      4 of 4 items passed, 0 s
    signoff run signoff/bfe_top.toml --only rebuilt --out build/signoff/rebuilt_top
    PASS  rebuilt      4 of 4 items passed, 1 s

3 Hand-off folder
=================

``scripts/handoff.sh`` writes ``build/handoff/bfe_tile`` and
``build/handoff/bfe_top``: GDS, final netlist, DEF, SPEF, LEF, Liberty at
three corners, the pin list and the SDC of each mode. The SDC files are
written by ``write_sdc`` from a session that read the sign-off constraints
on the final database at SS (``scripts/handoff_sdc.tcl``). The sign-off
constraints call a helper of the sign-off tool to find the register nearest
the mean clock arrival. The written files name that register's clock pin
as ``-reference_pin`` instead, and the script fails if a call to the helper
is left in them. On P16 and T25 the run gave:

::

    handoff_sdc: bfe_tile func: 85591 bytes, 388 delays with a reference pin
    handoff_sdc: bfe_tile shift: 87774 bytes, 388 delays with a reference pin
    handoff_sdc: bfe_top func: 354772 bytes, 1736 delays with a reference pin
    handoff_sdc: bfe_top shift: 359368 bytes, 1736 delays with a reference pin
    handoff: 22 files in build/handoff

``build/handoff/MANIFEST`` names each file with its SHA-256 and size, the
commit, the date of the run, and the date and input digest of each
level's final stage. The pin lists that the run wrote into ``doc/pins``
were byte-identical to the committed ones.

The script stops on a missing input. Run in an empty scratch folder it
ended with status 1 and ``handoff: build/bfe_tile/8_final.gds is missing or
empty``.

4 Read back
===========

The top's functional SDC was read back into OpenROAD on the final
database and SPEF at SS (``scripts/handoff_readback.tcl``, with
``FLOW_LEVEL=bfe_top``). It gave the worst slacks of the sign-off run:

::

    setup 58.61144926172337 hold 9.837464215907154
    Warning: There are 7 unconstrained endpoints.

The seven endpoints are the four chain heads in the first tile and the one
in the APB registers, whose ``scan_in`` paths are false in the functional
mode, and the first stages of the two reset synchronizers, which
``set_max_delay`` bounds without a clock. Flat timing gives the same
items with these reasons.

5 Not checked
=============

The shift SDC and the tile's SDC files were not read back, and the top's
models were not compared with flat timing arc by arc. The GDS, DEF,
netlist and SPEF are copies of the files that sign-off judged and are not
checked again.
