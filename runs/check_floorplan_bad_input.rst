.. ===========================================================================
.. check_floorplan_bad_input.rst : floorplan check on a broken database
.. ===========================================================================

==================================
Floorplan check on a bad database
==================================

1 Purpose
=========

The floorplan check must fail on a broken rule and say which. It was run
on copies of the placed databases with rules broken by hand. In the tile's
copy the clock pin moved 65 um west of the edge centre, ``busy`` moved to the
west edge on M6, and the SI pin of one flop on chain 1 left open.

2 Result
========

The check exited with status 1 and named every broken rule::

    pass  utilization: 52.4% of 15779 um2 (planned 50%, at most 68%)
    pass  keepout: no blocks at this level
    FAIL  pins: busy is on the west edge on M6, expected south on M5
    FAIL  pins: clk is -63.16 um from the centre of the south edge
          chain 0: 874 scan flops at this level
    FAIL  scan: chain 1 from scan_in[1] ends at 0 chain loads on net u_cordic_1/u_stage_2/_0048_
          chain 2: 875 scan flops at this level
          chain 3: 875 scan flops at this level
    FAIL  scan: 420 of 3499 scan flops are on no chain
    FAIL  layers: pin busy is on M6
    check_floorplan: bfe_tile FAILED, 5 broken rules

On the unchanged database every rule passed and the exit status was 0.

A copy of the placed top was broken in three other ways: H bank 1 turned
to MY, tile 5 moved 4 um west (a channel of 13.9 um on one side) and the
halo of tile 9 removed. The check again exited with status 1::

    pass  utilization: 52.6% of 503231 um2 (planned 52%, at most 60%)
    FAIL  keepout: row ROW_1342_3 enters the halo of g_tile\[5\].u_tile
    FAIL  keepout: g_tile\[9\].u_tile has no halo
    FAIL  keepout: row ROW_0_2 enters the halo of u_h_store.u_bank1.u_macro
    pass  pins: 874 signal pins on their edges and layers
    FAIL  orientation: h_bank1 (u_h_store.u_bank1.u_macro) is MY, expected R0
    FAIL  orientation: a channel between tiles is 13.94 um, above 12.0
    pass  scan: 5 chains hold all 2351 scan flops
    pass  layers: no signal pin or wire above M7
    check_floorplan: bfe_top FAILED, 5 broken rules

The row that enters bank 1's halo comes from the flip, which moves the
macro's outline off its cut rows.

A third copy of the tile held 20,000 extra unplaced DECAPx10 cells::

    FAIL  utilization: 93.9% of 15438 um2 (planned 50%, at most 68%)
    check_floorplan: bfe_tile FAILED, 1 broken rules

A fourth copy of the tile had a wire on M7 added to the net ``busy``::

    FAIL  layers: net busy is routed on M7
    check_floorplan: bfe_tile FAILED, 1 broken rules

3 Reset synchronizer flops
==========================

On K1's placed top (commit ``31ddfaa``) the scan rule failed on the four
stages of the two reset synchronizers::

    FAIL  scan: 4 flops of DFFHQNx1_ASAP7_75t_L have no scan twin

``flow/scripts/scan.tcl`` keeps these flops off the chains by design, so
the rule now counts instances named ``*_stage_n`` apart. On the same
database it then reads::

    pass  scan: 5 chains hold all 3081 scan flops, 4 reset synchronizer flops off the chains

A copy of that database with one plain DFFHQNx1 added in ``u_apb_regs``
(``u_apb_regs.stray_flop``) still fails::

    FAIL  scan: 1 flops of DFFHQNx1_ASAP7_75t_L have no scan twin
    check_floorplan: bfe_top FAILED, 1 broken rules

The top's check is not part of CI, which checks the tile.
