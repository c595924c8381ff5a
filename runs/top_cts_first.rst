.. ===========================================================================
.. top_cts_first.rst : first clock tree and global route of the top
.. ===========================================================================

=============================================
First clock tree and global route of the top
=============================================

1 Clock structure
=================

The top's clock tree is built by ``flow/scripts/top_cts.tcl`` on the placed
top (P12) and routed by ``flow/scripts/top_grt.tcl``. Their shared
procedures are in ``flow/scripts/top_clock.tcl``. Each run below sits in a
folder of its own under ``build/top_cts_dev`` (``top_cts_dev`` is that
folder itself) and ran on 4 threads, with the three scripts not yet
committed. The ``exp_*`` folders hold runs of an earlier form of
``top_cts.tcl`` that stopped before repair and reported the hold misses.
The full runs of those two structures ran in ``build/top_cts_dev`` and were
overwritten by later runs, so their repair figures are quoted from the
console. The shared flow files they read
(``setup.tcl``, ``corners.tcl``, ``port_regions.tcl``, the SDC and the
settings) were the same throughout, as committed at 83bcf5c. The runs
``exp_*``, ``run2`` and ``run4`` used the placed abstract of the tile
(``build/bfe_tile/abstract``, register latency 220.1 to 271.8 ps at SS). The
runs ``views1`` to ``views3`` used the routed tile's views
(``build/bfe_tile/views``, 220.2 to 338.8 ps at SS, 134.3 to 193.6 ps at
FF), written at a67591e. The top's database still carries the abstract's
LEF, whose obstructions differ from the routed tile's by 0.04 um.

The tree of the current scripts is built as follows:

- The SRAM clock pins are disconnected, since the tree builder would put
  them on one macro tree with the tiles.
- A buffer at the clock pin drives a trunk of BUFx16f up the middle
  channel, one buffer about every 120 um. An H bar along the channel below
  the middle tile row ends in the channels between the outer column pairs.
  From each end a node per tile row drives one BUFx12f, which drives that
  row's two tile pins and nothing else.
- The array interface (844 registers: column copies, broadcast register,
  ``ld_valid``, grant and request feet, drain column registers,
  ``busy_sample``, the sounding copies and the tile reset) hangs on the row
  node nearest each register, through one hub a node and one tap a 120 um
  square. The five ``u_bcast`` clock gates share a hub at the trunk's base,
  since their gated trees alone take about the tiles' latency.
- The strip's registers, clock gates and lockup latches form the early
  branch, a spine above the SRAMs with a node every 120 um and one tap a
  120 um square. Registers at input ports have taps of their own.
- Each clock gate drives a BUFx12f beside it. The tree builder then builds
  a tree below every tap, every gate and on ``pclk`` (clusters of 30 within
  60 um, BUFx12 only, clock wires estimated at M5's resistance).
- Each SRAM clock pin joins the early leaf whose driver is nearest it.
- BUFx4 delay buffers go in front of hubs and taps until each tap's mean
  arrival is within half a buffer of its target, measured as the mean of
  the SS and FF errors. The target of every top register is the tiles'
  registers, that is the tile pin's arrival plus the mean of the view's
  latency. Input-port taps aim 40 ps earlier.
- The SDC is read again with ``::clock_tree_built`` set, and setup and hold
  (10 ps margin, LVT buffers) are repaired at SS and FF.

At global route the trunk reaches the tiles about 50 to 70 ps sooner than
the M5 estimate said. ``top_grt.tcl`` measures the gap between the tiles'
registers and the mean of the top's on the routed wires and adds that
delay at the six tile-row buffers, then repairs slew, setup and hold on the
global-route parasitics as the tile's script does.

2 Cause and fix
===============

2.1 Tree builder on the branches
--------------------------------

The first tree (``exp_base``) gave the tree builder one net for the strip's
1,605 registers and one for the interface, with the trunk and H to the
tiles as planned. On a sink region of 478 x 258 um its H-tree stops at 15
clusters a branch, so the last branches span the strip. A level-3 buffer at
(188, 200) drove leaves up to 250 um away, and the sparse interface
registers hung on long leaves::

     5  100.9   59.9   54.8  487.5 ^ clkbuf_3_2_1_clock_early_out4887_regs/Y (BUFx12_ASAP7_75t_L)
    29   18.2   56.2  348.4  835.9 ^ clkbuf_leaf_69_clock_early_out4887_regs/Y (BUFx12_ASAP7_75t_L)
              1456.3  442.0  950.0 ^ u_bcast.ld_valid[8]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The strip's registers spread from 331 to 932 ps at SS, and hold repair
stopped after 8,843 buffers::

    [ERROR RSZ-0060] Max buffer count reached.

The script now places the trunk, spine, hubs and taps itself, so that the
tree builder only sees regions of about 120 um square.

2.2 Early branch and step
-------------------------

With the taps, the plan's step was built first (``exp_v5``). The interface
came within 13 ps of the tiles' registers, but the early branch needs 560
to 610 ps at SS, not the plan's 150 ps. The strip is 650 um wide with the
clock pin at its middle, its corners are about 600 um of wire from the pin,
and each 120 um of trunk costs 50 to 75 ps on M5. The step was therefore
about 250 ps at SS, more than the SRAM's clock-to-output of 196 ps with the
early derate, and every path from the strip into the interface carried it::

    HOLD   115   -152.5 u_h_store.u_bank1.u_macro/rd_out[*] -> u_bcast.base_data[*]/D
    HOLD    58   -129.4 u_drain.owner[*]/QN -> u_drain.column_data[*]/D
    HOLD    16   -211.2 u_h_in.beat_threshold[*]/QN -> u_sounding.cfg_threshold[*]/D
    HOLD    11   -236.9 u_drain.grant[*]/QN -> u_drain.dr_grant[*]/D
    HOLD     4   -328.1 u_h_in.store_data[*]/QN -> u_bcast.base_data[*]/SI

Scan links between the strip and the interface carry it as well. Hold
repair found 2,218 endpoints and stopped at the same buffer limit.

The tile pins, by contrast, are reached in about 550 ps at SS, so the
tiles' registers see the clock at about 800 to 840 ps, near the strip's
arrival once it is balanced. Every top register is now balanced to the
tiles' registers. There is no step, and the interface meets the tiles as
R6 requires, but the whole top has about 840 ps of insertion delay at SS
and 520 to 545 ps at FF.

2.3 Hold after the tree
-----------------------

With every register at about one arrival, the remaining hold misses before
repair come from three causes, here at FF on the abstract views::

    FFHOLD   739   -105.4 u_bcast.g_column[*].column_data[*]/QN -> g_tile[*].u_tile/ld_data[*]
    FFHOLD   289    -71.8 pt_in[*] -> u_passthru.u_west.q[*]/D
    FFHOLD   128    -33.3 u_quant.pack[*]/QN -> u_v_store.u_sram.u_macro/wd_in[*]

- The delay buffers shrink from SS to FF faster than the tile's latency
  does, so an interface balanced at SS is 57 ps early at FF. Balancing on
  the mean of the two errors splits this.
- Input ports count from the mean register arrival, and the reference
  register and a port register share only the root of the tree. With 5% on
  some 800 ps of clock on each side, an input needs about 100 ps of hold at
  SS. The input-port taps aim 40 ps early for this.
- The SRAMs ask for 50 ps of hold at every corner.

Hold repair closes all of them with 6,000 to 8,300 buffers, most of the
cells that the stage adds. An ICGx1 driving the wire to its gated tree
broke the slew limit on the four ``u_bcast`` gates (up to 521 ps), which a
BUFx12f beside each gate cleared (``run2``). Private delay chains of 19
buffers in front of the five interface gates left -21.9 ps of hold at SS
between column banks after routing (``run2``), so the gates share a hub
(``run4``).

2.4 Routed trunk and variants
-----------------------------

On routed wires the trunk reaches the tiles sooner than the M5 estimate
says. In the first balanced run (``top_cts_dev``, no correction at routing)
the tile pins saw the clock at 486 ps at SS against 554 ps in the tree
stage, and the interface ended 125 ps after the tiles' registers at SS.
``top_grt.tcl`` now measures that gap on the routed wires and adds the delay
at the tile rows (``run4`` and later), here in ``views1``::

    SS: tiles' registers 81.6 ps ahead of the top's mean
    FF: tiles' registers 23.7 ps ahead of the top's mean
    tile rows: 3 delay buffers each

``run4`` still ended 5.6 ps short of hold at FF after the last slew repair.
``views1``, on the routed tile's views, met hold at both corners.

Two variants of the scripts were run on the routed tile's views and not
kept. ``views2`` put the routed delay in front of the tile-row buffers,
added an electrical repair before the tree and a last hold repair after the
last slew repair. Its interface came within 4.6 ps of the tiles at SS, but
two clock pins ended over the slew limit (366.7 ps) and setup missed by
49.3 ps at the chain link into tile 0, a half-cycle path through a lockup
latch whose input borrows time::

    Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by clk)
    Endpoint: g_tile[0].u_tile (rising edge-triggered flip-flop clocked by clk)
                      242.4 1566.8   time given to startpoint
                             -49.3   slack (VIOLATED)

``views3`` kept only the electrical repair and the last hold repair, and
the same path missed by 9.8 ps before hold repair. The scripts are those
of ``views1``.

3 Results
=========

Global route overflows nowhere in any run. The layers are lightly used,
in ``views1`` with M2 at 8.4% and M7 at 2.1%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             5561607        467531            8.41%             0 /  0 /  0
    Total         38162539       1311154            3.44%             0 /  0 /  0

The stage figures are given in the following table, worst slack in ps at
placement estimates after the tree and at global-route parasitics after
routing. Every run starts from the same 16,240 placed cells (taps not
counted). Pre means the figure before repair of a run that stopped.

=====================  =============  =============  =============  =============  =============
Figure                 exp_base       exp_v5         run4           views1         views3
=====================  =============  =============  =============  =============  =============
Tile views             abstract       abstract       abstract       routed         routed
Structure              tree builder   taps, step     balanced       balanced       and repairs
Setup SS, tree         -589.9 pre     -74.8 pre      0.0            0.0            0.0
Hold SS, tree          -696.6 pre     -328.1 pre     +7.1           +9.5           +8.2
Setup FF, tree         -152.9 pre     0.0 pre        +6.0           +21.8          +10.2
Hold FF, tree          -592.4 pre     -236.2 pre     +7.3           +8.4           +8.1
Hold buffers, tree     8,843 (stop)   8,913 (stop)   8,257          6,162          6,151
Setup SS, route        n/r            n/r            0.0            0.0            -9.8
Hold SS, route         n/r            n/r            +11.5          +12.6          +10.4
Setup FF, route        n/r            n/r            0.0            0.0            0.0
Hold FF, route         n/r            n/r            -5.6           +9.0           +10.0
Overflow               n/r            n/r            0              0              0
Slew violations        n/a            n/a            1 (320.4)      0              2 (356.5)
Cells after route      n/r            n/r            26,001         23,701         23,858
=====================  =============  =============  =============  =============  =============

The zero setup slack after routing is at the lockup latches' D pins, where
the timer lends the latch time and charges it to the next path. The worst
register path of ``views1`` at SS is the chain link from tile 6 into tile 7
with 0.1 ps, and the worst functional path has more. Hold is met with the
10 ps margin at SS and within 1 ps of it at FF.

The clock arrivals of ``views1`` are given in the following table, late
rising edge in ps, from ``5_cts.clock.rpt`` (tree, M5 estimate) and
``6_grt.clock.rpt`` (global route). The tiles' registers are the tile pin's
arrival plus the view's latency, both ends of the range.

==========================  ==============  ==============  ==============
Sinks                       Tree, SS        Routed, SS      Routed, FF
==========================  ==============  ==============  ==============
Early branch registers      800 to 931      771 to 937      486 to 593
Port registers              800 to 917      771 to 922      486 to 545
Pass-through registers      800 to 864      771 to 835      486 to 523
SRAM clock pins             871 to 891      865 to 877      529 to 542
Tile clock pins             550 to 554      587 to 644      388 to 428
Tiles' registers (view)     770 to 892      807 to 983      522 to 622
Array interface registers   825 to 906      745 to 900      499 to 580
Interface minus tiles       +36.2 (mean)    -35.7 (mean)    -29.0 (mean)
pclk registers              187 to 253      197 to 283      126 to 207
==========================  ==============  ==============  ==============

In ``views1`` the tree stage adds 6,162 hold buffers, 372 tree buffers,
114 trunk, hub and tap buffers and 237 delay buffers, 6,879 cells net of
repair's removals, and takes 170 s. The routing stage adds 582 more (508 hold buffers) and takes
535 s, most of it in hold repair on the routed parasitics. The tree stage
left 164 pins over the slew limit, on data nets at the routed tile's
weaker outputs (``g_tile[0].u_tile/dr_last`` at 423 ps). The routing
stage's electrical repair cleared them.

4 Not checked
=============

- Every figure rests on the SRAMs' typical-only views, and the top is
  placed on the tile's abstract LEF.
- The insertion delay of about 840 ps at SS is far above the plan's 150 ps
  for the early branch, and R6's figures no longer hold. The plan and the
  integration notes need the new figure.
- signoff's port-register window was not run. At SS on the routed wires
  the 289 west pass-through registers sit more than 50 ps before the mean
  of this report's late arrivals, by design of the input taps' lead, and
  ``u_h_in.h_ready`` more than 50 ps after it.
- Clock slew at typical (signoff's 60 ps for ASAP7) was not measured, and
  the routed tree of ``views1`` will not meet it. The worst register clock
  pin, ``u_drain.grant[1]``, sees 316 ps on the routed wires, because the
  early region that holds it spans the array's base and the channel above,
  so its leaf buffer sits 90 um from most of its sinks. The tile clock pins
  see 186 to 208 ps, since the routed delay at the tile rows leaves a BUFx4
  driving each pair of tile pins.
- The chain links into the tiles are half-cycle paths and have little
  setup to spare at SS in ``views1``: 35.9 ps into tile 0 through
  ``scan_lockup_3``, and 0.1 ps from tile 6 into tile 7. The variants
  ``views2`` and ``views3`` missed the first of them.
- Flat timing across the tile boundary, the shift mode and detailed routing
  were not run. The 6,700 hold buffers are not judged for detailed routing.
- The tree builder's warning CTS-0041 (a tap net with one sink gets no
  tree, 19 times) was read and left, since those taps drive their single
  register directly.
