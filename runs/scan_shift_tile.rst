.. ===========================================================================
.. scan_shift_tile.rst : gate-level scan flush of the placed tile
.. ===========================================================================

==============================
Tile scan shift simulation
==============================

1 Method
========

``scripts/scan_shift.sh`` reads the placed tile (``build/bfe_tile/4_place.odb``)
in OpenROAD, traces every chain back from its ``scan_out`` pin through SI,
lockup latch, buffer and inverter pins to its ``scan_in`` pin, and writes the
netlist to ``build/scan/``. The netlist is then simulated in Icarus with the
kit's RVT cell models. The LVT and SLVT scan flops, latches and clock gates
are thin wrappers around those models (``tests/scan/asap7_scan_cells.v``),
and each scan flop's QN carries 50 ps of delay to avoid a race between flops
on clk and flops behind a clock gate.

The testbench holds ``scan_en`` and ``test_mode`` at 1 from the first cycle,
drives a run of ones as long as the longest chain into every ``scan_in``,
and then the pattern 0011 for another chain length and 16 cycles. The
functional inputs take random values every cycle. ``scan_out`` is read while
clk is low and the lockup latch is open. A bit driven in cycle c must appear
at ``scan_out`` in cycle c + N, where N is the traced flop count, inverted
once for each flop (SDFH has only QN) and each inverter on the way. Every
cycle from N on is compared, and a mismatch is printed with its chain,
cycle, expected and seen value. The step from the ones into the flush fixes
N exactly, since the flush alone would also pass a chain four flops longer
or shorter.

The trace also checks that every SDFH is on exactly one chain, that the cone
behind each SE pin of a scan flop or clock gate holds only the ``scan_en``
and ``test_mode`` pins and combinational cells (design review R3), and that
no net other than a port's own carries the port's name.

2 Chains
========

The trace of the placed tile found these chains. Each ends in one DLLx1
lockup latch.

=====  =====  =============  ========================  ===============================
Chain  Flops  Polarity       First flop (at scan_in)   Last flop (before the latch)
=====  =====  =============  ========================  ===============================
0      874    non-inverting  ld_valid_q                ld_data_q[63]
1      875    inverting      ld_data_q[64]             threshold_q[2]
2      875    inverting      threshold_q[3]            u_drain/dr_data[1]
3      875    inverting      u_drain/dr_data[10]       u_drain/dr_data[21]
=====  =====  =============  ========================  ===============================

All 3,499 scan flops are on a chain. The 3,499 scan flop SE pins are reached
from ``scan_en`` alone, and the 32 clock gate SE pins from ``scan_en`` and
``test_mode``, with no flop in either cone.

3 Result on the placed tile
===========================

The check fails on the placed database. The trace reported::

    port scan_out[0]: a second net of that name is driven by _1259_ (BUFx2_ASAP7_75t_L)
    port scan_out[1]: a second net of that name is driven by _1260_ (BUFx2_ASAP7_75t_L)
    port scan_out[2]: a second net of that name is driven by _1261_ (BUFx2_ASAP7_75t_L)
    port scan_out[3]: a second net of that name is driven by _1262_ (BUFx2_ASAP7_75t_L)
    SCAN TRACE FAIL: 4

and the simulation saw X wherever a chain end was 1::

    chain 0 cycle 874 expected 1 seen x
    chain 1 cycle 1750 expected 1 seen x
    chain 0: 874 flops, non-inverting, 892 cycles checked, 883 mismatches
    chain 1: 875 flops, inverting, 891 cycles checked, 8 mismatches
    SCAN FAIL: 907 mismatches in 1766 cycles

The RTL ties the unstitched ``scan_out`` bits low, and synthesis drove them
from one TIELOx1 through four BUFx2. The stitch moves each port onto the net
``scan_chain_end_k`` and removes a tie cell left without loads, but only
where the tie drives the old net directly. Here the buffers stay, driving
nets that are still named ``scan_out[k]`` but no longer reach the port. The
database is consistent, yet ``write_verilog`` names the port's net after the
port, so every netlist written from it has each ``scan_out`` driven both by
the chain's latch and by a tie-low buffer. The top's placed database has the same
leftover on ``scan_out[4]`` (a BUFx2).

The fix belongs in the stitch: remove the whole dead driver cone of the old
net (buffers back to the tie), not only a tie cell. In a scratch copy of the
database with the four buffers and their nets removed, the whole check
passed with exit status 0::

    SCAN TRACE PASS
    chain 0: 874 flops, non-inverting, 892 cycles checked, 0 mismatches
    chain 1: 875 flops, inverting, 891 cycles checked, 0 mismatches
    chain 2: 875 flops, inverting, 891 cycles checked, 0 mismatches
    chain 3: 875 flops, inverting, 891 cycles checked, 0 mismatches
    SCAN PASS: 1766 cycles

The stitch (``free_output`` in ``flow/scripts/scan_stitch.tcl``) now
removes the old net's whole dead driver cone of tie, buffer and inverter
cells. The tile placed again with it (71,523 cells, +1.2 ps at SS, unchanged
otherwise), and the check passed on that database with exit status 0::

    SCAN TRACE PASS
    SCAN PASS: 1766 cycles
    scan_shift: PASS

4 Bad inputs
============

The simulation was run on netlist copies broken by hand, each made from the
netlist without the four buffers and checked against the chains of the
database. The table gives the outcome. Every run exited with status 1.

===========================================================  =====  ============  =================  ==========
Copy                                                         Chain  First cycle   Expected / seen    Mismatches
===========================================================  =====  ============  =================  ==========
Without the four buffers (reference)                         --     --            --                 0
SI of flops 100 and 400 of chain 2 exchanged                 2      1450          0 / 1              150
SI of flop 500 of chain 1 tied to 0                          1      1750          1 / 0              8
Input of SE buffer ``load_slew63`` (32 flops) from QN of     0, 1   874, 875      1 / 0, 0 / x       1,358
``ld_valid_q``, as a registered enable would be
===========================================================  =====  ============  =================  ==========

The exchange cuts 300 flops out of chain 2 into a loop, so the step into the
flush arrived 300 cycles early. The last case stands for a registered
``scan_en``: such a register is itself a scan flop and carries chain data in
shift, so the flops behind it capture D whenever a 0 passes, and the flush
breaks on the two chains that hold them.

5 Run time
==========

One run takes about 100 s on one thread: 2 s for the trace and netlist,
14 s to compile and 70 to 85 s to simulate 1,766 cycles of the netlist
(71,528 cells and 1,778 tap cells).

6 Not checked
=============

The database has no clock tree, so clocks are ideal and the simulation has
no delays. A run with the QN delay removed also passed on this netlist. The
delay is kept for the netlist after the clock tree, where the depth of the
tree varies from flop to flop. The flush ran only with ``test_mode`` at 1.
That ``scan_en`` alone opens the clock gates rests on the cone check. Capture
and the top's chains through the tiles were not simulated.
