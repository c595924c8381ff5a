.. ===========================================================================
.. scan_shift_top.rst : gate-level scan flush of the placed top
.. ===========================================================================

==============================
Top scan shift simulation
==============================

1 Method
========

``scripts/scan_shift_top.sh`` checks both levels in one run. It first runs
the tile's check (``scripts/scan_shift.sh``, see the tile's scan shift
record) on ``build/bfe_tile/4_place.odb`` into ``build/scan_top/tile``. It
then reads the placed top (``build/bfe_top/4_place.odb``) in OpenROAD and
traces every chain back from its ``scan_out`` pin
(``tests/scan/trace_top_chains.tcl``). A tile instance is passed from its
``scan_out[j]`` pin to its ``scan_in[j]`` pin and counts as the length and
polarity of the tile's chain j, as traced in the tile's own database. The
expected length of a chain is therefore the top's own flops plus the twelve
tile chains, and no length is written into the scripts. The database paths
are taken from ``SCAN_TILE_ODB`` and ``SCAN_TOP_ODB``.

The trace also requires that every top scan flop and every chain of every
tile lies on exactly one top chain, that the tiles are passed in order of k,
that every flop, latch and tile of a chain is clocked from one port (clk or
pclk), that the SE pins of scan flops and clock gates and the ``scan_en``
and ``test_mode`` pins of the tiles are reached from the ``scan_en`` and
``test_mode`` ports through combinational cells alone, and that no net other
than a port's own carries the port's name.

The top's netlist is simulated with all twelve tile instances bound to the
tile's netlist, 874,516 standard cells in all (16,240 in the top and
71,523 in each tile) besides tap cells. Icarus was not used at this size.
The tile's check takes about 80 s for 1,766 cycles of one tile, which puts
22,768 cycles of the top at roughly 3.5 hours (an estimate, not a run). The
top runs in Verilator in two-state. Combinational cells use the kit's RVT
models, and the scan flops, latches and clock gates use function-only models
(``tests/scan/asap7_seq_2state.v``). A build with the kit's sequential models
was tried first. Every notifier and delayed pin became a trigger of its own,
Verilator wrote 1.1 GB of C++, and the compiler was killed after 34 minutes
with 15 GB in the largest process. A net with two drivers, which Icarus would show as X, is a
``MULTIDRIVEN`` warning in Verilator and fails the check before the
simulation runs.

``tests/scan/bfe_top_scan_tb.v`` holds ``scan_en`` and ``test_mode`` at 1.
It runs clk alone for the four clk chains and then pclk alone for chain 4, so
that a flop of the wrong clock on a chain stops its flush. Each phase drives
a run of ones as long as the phase's longest chain into every ``scan_in``
and then 0011 for another chain length and 16 cycles, with random values on
every functional input in every cycle. ``scan_out`` is read while both
clocks are low and every lockup latch is open. A bit driven in cycle c must
appear at ``scan_out`` in cycle c + N, where N is the traced flop count, with
the traced polarity. The lockup latches add no cycle.

2 Chains
========

The trace of the placed top gave the chains in the table.

=====  =====  =========  ================  ======  =======  =============
Chain  Clock  Top flops  Tiles             Flops   Latches  Polarity
=====  =====  =========  ================  ======  =======  =============
0      clk    739        12 x 874 (ch. 0)  11,227  13       inverting
1      clk    739        12 x 875 (ch. 1)  11,239  13       inverting
2      clk    739        12 x 875 (ch. 2)  11,239  13       inverting
3      clk    741        12 x 875 (ch. 3)  11,241  13       inverting
4      pclk   127        --                127     1        inverting
=====  =====  =========  ================  ======  =======  =============

All 3,085 top scan flops and all 48 tile chains are on a chain. The 3,085
scan flop SE pins are reached from ``scan_en`` alone, the ten clock gate SE
pins from ``scan_en`` and ``test_mode``, and the tiles' ``scan_en`` and
``test_mode`` pins from their own ports, with no flop in any cone.

3 Result
========

The check passed with exit status 0 at commit ddb5fd4, with the scan files
of this record added to the checkout, on the tile database placed at 05:20
and the top database placed at 04:36::

    chain 0: 11227 flops = 739 top + 12 x 874 (tile chain 0), 13 lockup latches, inverting, on clk
    chain 4:   127 flops = 127 top, 1 lockup latch, inverting, on pclk
    SCAN TRACE PASS
    clk: 22498 cycles
    pclk: 270 cycles
    chain 0: 11227 flops, on clk, inverting, 11271 cycles checked, 0 mismatches
    chain 1: 11239 flops, on clk, inverting, 11259 cycles checked, 0 mismatches
    chain 2: 11239 flops, on clk, inverting, 11259 cycles checked, 0 mismatches
    chain 3: 11241 flops, on clk, inverting, 11257 cycles checked, 0 mismatches
    chain 4: 127 flops, on pclk, inverting, 143 cycles checked, 0 mismatches
    SCAN PASS
    bfe_tile: PASS
    bfe_top: PASS
    scan_shift_top: PASS

The top database holds the tile as a placed estimate of its views. The
tile's chains in the database of 05:20 have the same lengths as those that
the top was stitched against, and the tile netlist bound into the top is
that of 05:20.

4 Bad inputs
============

Two copies of the top's netlist were broken by hand and simulated in place
of the written one (``SCAN_TOP_NETLIST``), against the chains of the
database, at the same commit and on the same databases. The table gives the
outcome. Both runs exited with status 1, and the tile's level passed in both.

==============================================  =====  ===========  ===============  ==========
Copy                                            Chain  First cycle  Expected / seen  Mismatches
==============================================  =====  ===========  ===============  ==========
Tile 7's ``scan_in[1]`` from tile 6's           1      11239        0 / 1            10,812
``scan_in[1]`` net, so that chain 1 skips
tile 6
SI of top flops 100 and 400 of chain 2          2      22180        0 / 1            150
exchanged (``u_report.g_slot[2].entry[48]``,
``u_v_store.tone_done[28]``)
A TIELOx1 added on the ``scan_out[3]`` net      3      --           --               --
==============================================  =====  ===========  ===============  ==========

The first two faults were in one copy, and each showed on its own chain
only::

    chain 1: 11239 flops, on clk, inverting, 11259 cycles checked, 10812 mismatches
    chain 2: 11239 flops, on clk, inverting, 11259 cycles checked, 150 mismatches
    SCAN FAIL: 10962 mismatches or unchecked chains
    bfe_top: FAIL

Skipping tile 6 takes 875 flops out of chain 1 and turns its polarity. The
exchange cuts 300 flops out of chain 2 into a loop, so the step into the
flush arrives 300 cycles early. The tie copy stopped before the simulation::

    %Warning-MULTIDRIVEN: build/scan_top/sim/bfe_top_tie_sim.v:54:15: Bit [3] of signal 'scan_out' have multiple combinational drivers.
    nets with more than one driver
    bfe_top: FAIL

The same skip made in a copy of the database, rather than in the netlist,
gives a chain that is consistent with its own trace, so the simulation alone
should pass it (not run). The trace run on that copy exited with status 1::

    chain 1: 10364 flops = 739 top + 11 x 875 (tile chain 1), 12 lockup latches, non-inverting, on clk
    chain 1: tile order {g_tile[0].u_tile} ... {g_tile[5].u_tile} {g_tile[7].u_tile} ... {g_tile[11].u_tile}
    tile chains: 48, on top chains: 47
    SCAN TRACE FAIL: 2

5 Run time
==========

One run takes 7 to 8 minutes on two threads (464 s for the passing run of
section 3). The steps of the four runs made are given in the table.

===============================================  ==========
Step                                             Time (s)
===============================================  ==========
Tile trace, Icarus build and flush               72 to 95
Top trace and netlist                            3
Verilator 5.046 build (C++ at -O0, two jobs)     351 to 376
Top flush, 22,768 cycles                         10 to 12
===============================================  ==========

A trial build at -O1 took 923 s, with 7.6 GB in the largest process, and
gains nothing that matters against a 12 s flush.

6 Synchronizers on the chains
=============================

The trace reports where a synchronizer's first stage drives the SI of a flop
other than its second stage. This does not stop the shift and is not counted
as a failure. On this database it is 13 of the 16 first stages, for
example::

    synchronizer u_cdc.u_busy_sync.first_stage$_DFF_P_: SI of u_cdc.u_cfg.dst_data[18]$_DFFE_PP_, second stage u_cdc.u_busy_sync.q$_DFF_P_
    synchronizer first stages: 16, followed by their second stage: 3

The stitch pairs the stages by name (``first_stage`` and ``second_stage``),
but synthesis names each second stage after the output (``q``), so no pair
is found and both stages are ordered by location. The three that are
followed by their second stage are so by placement alone. The first stages
of ``u_core_reset_sync`` and ``u_apb_reset_sync`` are also on the chains,
although the top's datasheet keeps the reset synchronizers off them. The fix
belongs in the stitch, which can find the second stage by its D pin as the
trace does.

7 Not checked
=============

The simulation is two-state, so an X (an undriven pin, a floating SRAM
output) is not seen. Only a second driver on a net is caught, by the
Verilator warning. The database has no clock tree, so clocks are ideal and
the cells have no delays. In a zero-delay simulation a lockup latch of the
wrong phase would still pass. The trace accepts only DLL latches (open while
the clock is low) on a chain, so the phase rests on the trace. Hold between
the tiles is left to timing. The two clocks never shift together, and the
flush ran only with ``test_mode`` at 1. Capture was not simulated. The
SRAMs use the write-replacing models of the four-state reset check.
