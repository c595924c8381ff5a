.. ===========================================================================
.. tile_route_first.rst : first detailed route and ECOs of the tile
.. ===========================================================================

=========================================
First detailed route and ECOs of the tile
=========================================

1 Route
=======

The tile was placed again after the scan stitch fix (T15, identical to T8:
71,523 cells, +1.2 ps at SS), given its clock tree and routed globally
(T16) with ``make tile-grt``. Repair at global route ended 28.9 ps short at
SS, on a register-file write whose data net (``write_data[2]``) is driven by
a buffer with a long wire behind it, and whose capture flop sits on an
early gated branch::

    4   32.1  408.7  132.1 1027.5 ^ _1039_/Y (OAI21x1_ASAP7_75t_L)
    10  16.8  116.0  200.8 1228.3 ^ u_regfile/_28984_/Y (BUFx2_ASAP7_75t_L)

``flow/scripts/drt.tcl`` (``make tile-drt``) places fillers and routes the
tile on M2 to M5 (T17). The first run routed clean in 25 minutes and then
stopped in the filler step, since fillers of one Vt only were given and the
SLVT rows need their own implant::

    [ERROR DPL-0050] No fillers found for SLVTN.

Fillers of every Vt now go in ahead of routing, where they cannot fail a
finished route. The second run ended with no router violation after 23
minutes on 8 threads (peak 10.8 GB). The ASAP7 kit has no antenna rules, so
no diode was added. OpenRCX then gave -20.6 ps setup and -18.1 ps hold.

2 ECOs
======

The ECO stage (``flow/scripts/eco.tcl``, ``make tile-eco``) reads the routed
database and its extraction. Its versions are listed in the table. The
first (T18) resized 12 cells, added 23 hold buffers and routed only their
57 nets. It gave +0.3 ps setup and +5.2 ps hold, which the whole sign-off
of the tile then confirmed (slack passed). That run failed elsewhere:

- ``clocks``: 11 register clock pins over 60 ps at TT (69.4 ps worst), all
  on one leaf buffer with 30 sinks spread across its cluster.
- ``electrical``: 234 pins over the 320 ps slew limit at SS, and the four
  ``scan_out`` ports driven straight by their lockup latches.
- ``structure``: the four lockup latches were not listed.

The second version (T19) added the cures: cells without a load are
removed, every output port gets a buffer, a clock leaf over 60 ps at SS is
split among copies of its buffer, and slew is repaired before timing. Its
first route stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_cordic_1/y_0\[13\]$_DFF_P_/SI does not have access point

With the wires of the 11,002 nets around the touched pins destroyed too,
the route finished, but setup fell to -107.5 ps. The repair had timed its
new nets as ideal, since they had no extracted parasitics, and a
write-data net detoured around the fixed wires from 18.6 fF to 29.9 fF.

The third version (T20) repaired on global-route estimates and stopped in
the resizer, because the routed database holds guides but no global
routes (EST-0005, then RSZ-0074 after a fresh global route).

The fourth version (T21) repairs setup by sizing and Vt only, on the
extracted parasitics, and routes the whole tile again from its guides. It
gave -5.2 ps setup and +7.9 ps hold after extraction, with no register
clock pin over 60 ps at SS. Its split clock net carried its buffer's name,
so 2,086 SPEF nodes read as pins of that buffer (STA-1652). The final stage
now renames such nets.

==========  ==================================  ===========  ==========  ============
Run         ECO                                 Setup, SS    Hold        Route
==========  ==================================  ===========  ==========  ============
T17         none (routed)                       -20.6 ps     -18.1 ps    0 violations
T18         sizing and hold, touched nets       +0.3 ps      +5.2 ps     0 violations
T19         all cures, touched and neighbours   -107.5 ps    -37.1 ps    0 violations
T20         global-route estimates              stopped      stopped     --
T21         sizing only, whole tile again       -5.2 ps      +7.9 ps     0 violations
T22         touch-up with slew buffers          -69.1 ps     +8.0 ps     0 violations
T23         touch-up, sizing for setup          +3.6 ps      +7.9 ps     0 violations
T24         touch-up, sizing, setup and slew    +3.6 ps      +7.6 ps     0 violations
==========  ==================================  ===========  ==========  ============

3 Sign-off and touch-up
=======================

``signoff run signoff/bfe_tile.toml`` on T21 passed every check but three:
``slack`` (2 of 7,030 endpoints at SS, -5.2 ps worst), ``electrical`` (12
pins over 320 ps at SS, 335.6 ps worst) and ``record`` (no recorded figures
yet). DRC, LVS, static drop, power, gate-level simulation, equivalence,
crossings, coverage and mutants passed, as did ``clocks`` and
``structure`` (``runs/signoff/bfe_tile_T21.txt``).

A touch-up stage (``flow/scripts/touchup.tcl``) then repairs on T21's
extraction and routes only the touched nets. Its first version (T22) also
repaired slew with buffers, timed the new buffers' nets as ideal and ended
at -69.1 ps. The second (T23) sizes only: 17 cells, 40 nets routed again,
+3.6 ps setup and +7.9 ps hold after extraction. Sign-off of T23 passed
slack, and only the 12 slew pins and the record stayed open
(``runs/signoff/bfe_tile_T23.txt``). The worst slew pins hang on port
flops (SDFHx1) that drive about 100 um of wire::

    Driver pins
     ld_data_q[40]$_DFF_P_/QN output (SDFHx1_ASAP7_75t_L) (22, 2)
    Load pins
     _1172_/A input (INVx1_ASAP7_75t_L) 0.44-0.60 (119, 3)

The third version (T24) makes every driver over 305 ps one size stronger
(31 of 33 drivers), and lets the incremental global route leave a cell
over capacity for the detailed router, since its first run stopped there
(GRT-0116). T24 ended at +3.6 ps setup and +7.6 ps hold, and its whole
sign-off run with ``--record`` gave SIGNOFF PASS, 26 checks passed
(``runs/signoff/bfe_tile_T24.txt``).

4 Not checked
=============

The gated branches of the register file still spread by about 120 ps at
SS. The skew is repaired around rather than removed. The ECO's whole-tile
route moves slack by a few ps against its repair, which the touch-up then
has to cover.
