.. ===========================================================================
.. own_reports.rst : the project's own layout and timing reports
.. ===========================================================================

=======================================
Own layout and timing reports
=======================================

1 Reports
=========

Sign-off does not measure utilization, channel widths, the SLVT share, the
clock tree's insertion delay, skew and slew, the register file's figures or
flat timing across the two levels. Three scripts report them from the final
files of each level (``8_final.odb``, ``.v`` and ``.spef``), and
``scripts/reports.sh`` runs them one corner and mode a session. Each script
prints a ``FAIL`` line for every miss and exits 1, and the driver also fails
a session that ends non-zero without one. The scripts and their limits are
listed in the following table.

===================  ==================  ============================  ==========================================
Script               Target              Sessions                      Fails on
===================  ==================  ============================  ==========================================
layout_report.tcl    report-layout       each level at SS, TT and FF,  a missing input, a driver with loads and
                                         modes func and shift          no parasitics, SLVT above 25% of logic
                                                                       cells, a tile channel above 12 um, a
                                                                       clock pin over 320 ps or its own tighter
                                                                       limit, a register clock pin that the
                                                                       clock's rising edge does not reach
regfile_report.tcl   report-regfile      the tile at SS, mode func     a missing input, a driver with loads and
                                                                       no parasitics, other than 1,024 entry
                                                                       flops, negative read or write slack
flat_timing.tcl      flat-timing         SS and FF, modes func and     a missing netlist, SPEF or Liberty file,
                                         shift                         a netlist that does not link, a driver
                                                                       with loads and no parasitics, a
                                                                       ``check_setup`` item inside a tile,
                                                                       negative slack
===================  ==================  ============================  ==========================================

Inputs can be changed with environment variables: ``REPORT_DB``,
``REPORT_SPEF``, ``REPORT_SDC``, ``REPORT_CORNER``, ``REPORT_MODE`` and
``REPORT_PARASITICS`` (``global_routing`` or ``placement`` estimates the
wires of a database that has not been extracted) for the first two, and
``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``, ``FLAT_TOP_SPEF``,
``FLAT_TILE_SPEF``, ``FLAT_CORNER`` and ``FLAT_MODE`` for the flat run. The
top reads the tile's views from ``FLOW_TILE_VIEWS`` as the flow does. Logs
go to ``build/reports`` (``REPORTS``), and each session runs on
``REPORT_THREADS`` threads (2).

The layout report counts cells, taps and blocks over the core, with fill
left out, and standard cells over the rows for the placed utilization.
Insertion delay is the late arrival of the rising edge at every register
clock pin, and skew is given both as the spread of those arrivals and as
``report_clock_skew`` gives it. Every pin on a net of the clock network is
held to its limit, as the timer's own slew check gives it. A driver
without a load has no wire and no SPEF net, so it is counted but not
failed.

The register file report counts the instances under ``u_regfile`` against
every standard cell except fill, as the placed report does. Read paths
start at the entry flops, and write paths end at them or at the enables of
their clock gates.

The flat run times the top's netlist with twelve copies of the tile's
netlist and its SPEF, one per instance (``read_spef -path``), with the
top's SDC of the mode. It first times the tile alone with its own SDC, to
compare the register-to-register slack inside the tiles. Nets on the
tile's ports are read whole, and the others are reduced as they are read,
so that twelve tiles fit in memory.

2 Development runs
==================

The final files did not exist yet, so the scripts were run on copies of
the tile's global-routed database of run T14 and of the top's placed
database of run P12, taken into ``build/reports_dev``. A netlist and an
estimated SPEF of each level were written there from those databases with
``estimate_parasitics -spef_file`` (global route for the tile, placement
for the top). All figures below rest on estimated wires, and the top's on
the placed estimate of the tile's views and the SRAMs' typical views.

2.1 Layout report
-----------------

On T14 the tile has 74,367 logic cells (8,303.5 um2) and 1,778 taps
(51.8 um2) in a core of 15,395 um2, which is 54.3% used against 50%
planned at the start. SLVT cells are 1.7% of the logic cells and 1.8% of
their area. The clock figures in mode func are given in the following
table.

==============================  ==========  ==========  ==========
Figure (ps)                     SS          TT          FF
==============================  ==========  ==========  ==========
Register latency, min           277.1       202.8       161.2
Register latency, median        299.4       221.8       177.9
Register latency, max           392.9       284.7       223.2
Spread                          115.8       81.9        61.9
Setup skew (report_clock_skew)  220.6       173.6       148.5
Worst clock slew, tree          235.4       166.0       131.9
Worst clock slew, clock gate    222.9       146.9       105.6
Worst clock slew, register      67.4        58.5        55.2
==============================  ==========  ==========  ==========

The 4,123 pins on 311 clock nets are all within 320 ps. The worst is the
input of the first buffer behind a register-file clock gate, which drives
a long wire (see tile_grt_first.rst). The setup skew includes the 30 ps
uncertainty and is taken to the clock gates' own clock pins.

In mode shift the layout report fails on the tile::

    FAIL  clock: 1024 clock pins on the network of clk get no rising edge,
          such as u_regfile/g_entry[0].im[0]$_DFFE_PP_/CLK

With ``test_mode`` set to 1 by case analysis, OpenSTA propagates only the
falling edge through each ICGx1 of the register file (rising arrival
``-INF`` at ``GCLK``), so the 1,024 entry flops have no capture clock and
their shift paths are not timed. ``check_setup`` lists their SI pins as
unconstrained. The top shows the same for 1,154 flops behind its clock
gates. The cause was not traced further.

On P12 the top has 16,240 logic cells (3,025.1 um2), 27,602 taps and 16
blocks, 52.6% of a 379,698 um2 core, and 2.2% of its rows. Two cells are
SLVT. Its channels are given in the following table.

================================  ==================
Gap                               um
================================  ==================
Tile to tile (17 channels)        9.94 to 10.37
SRAM to nearest tile              157.92 to 220.32
Tiles to west and east core edge  14.26
Tiles to north core edge          0.00
SRAMs to south core edge          0.00
================================  ==================

The top has no clock tree, so every one of its 3,126 clock pins is over
the limit (up to 26.5 ns) and the report fails, as it must.

2.2 Register file
-----------------

On T14 at SS the register file holds 2,481.8 um2 of 8,355.4 um2 (29.7%).
The 160 tree buffers of its gated branches (37.3 um2) sit at the tile's top
level and are not counted. Its slack is given in the following table.

============  =======  ==========  ==================================================
Path          Check    Slack (ps)  Worst path
============  =======  ==========  ==================================================
Read          setup    +94.0       g_entry[0].re[11] to u_drain/order[4]
Write         setup    -2.5        u_seq/stage_kind[10][2] to g_entry[24].im[1]
Write enable  setup    -0.5        ld_valid_q to g_entry[18].u_gate/u_icg/ENA
Read          hold     +24.5       g_entry[15].re[4] to g_entry[26].re[15]/SI
Write         hold     +15.1       read_data[78] to g_entry[15].im[14]/SI
Write enable  hold     +352.3      u_seq/stage_address[10][9] to g_entry[15] gate
============  =======  ==========  ==================================================

The report fails on the two negative setup slacks, which are T14's known
miss. Hold includes the scan paths, whose SI arcs are timed in mode func.
Read back from the SPEF that ``estimate_parasitics`` wrote, the same
database gives +9.7 ps for write and +9.4 ps for write enable, so the
estimate loses about 12 ps of wire delay on its way through the file. The
flat run of section 2.3 rests on that file.

2.3 Flat timing
---------------

The placed top has no clock tree, and with its clocks propagated the flat
run's arrival tables grew past 15 GB. The development runs therefore kept
the top's clocks ideal up to the tile clock pins, through a wrapper in
``build/reports_dev`` that is not part of the project. Each run read for
about 3 minutes, timed for 1 more and took about 6 minutes in all, and held
6.2 GB at most. The figures at SS in mode func and at FF in mode shift are
given in the following table.

==========================  ==========  ==========  ==========  ==========
Paths (ps)                  SS setup    SS hold     FF setup    FF hold
                            func        func        shift       shift
==========================  ==========  ==========  ==========  ==========
All                         0.0         -6.8        +727.3      -12.0
Register to register        0.0         +27.7       +848.9      -12.0
Crossing a tile boundary    +13.5       +94.6       +1,473.3    +43.8
Inside each tile            +20.2       +32.7       +4,880.2    +13.1
Tile alone                  +9.7        +14.4       +4,864.5    +9.5
==========================  ==========  ==========  ==========  ==========

Both runs fail on hold. At SS the worst hold path runs from ``pt_in[285]``
into the west pass-through stage, and at FF in mode shift it is a path at
the top's own level, which has had no hold repair. The setup slack of
0.0 ps at SS is the lockup latch ``scan_lockup_3``, which borrows 122.1 ps. The flat tile-internal hold is 18.3 ps (SS) and 3.5 ps (FF)
better than the tile alone, because the tile alone is driven through
BUFx4 and the flat run from an ideal clock. Neither figure is final.

In mode shift the flat run also fails on 13,824 ``check_setup`` items
inside the tiles, 1,152 a tile::

    check_setup    1740 items at the top's own level, 13824 inside tiles
    FAIL  constraints: unconstrained endpoints, g_tile[0].u_tile/ld_data_q[0]$_DFF_P_/D

They are the register file's entry flops and the tile's load registers,
whose data come from the top's column registers behind clock gates. Both
follow from the clock gates' missing rising edge in mode shift (section
2.1).

3 Bad inputs
============

Every script was run on inputs broken on purpose, and each failed with exit
status 1.

With the default inputs, which do not exist yet, each script lists them::

    FAIL  missing input build/bfe_tile/8_final.odb
    FAIL  missing input build/bfe_tile/8_final.spef
    layout_report: bfe_tile SS func FAILED, 2 failures

In a copy of T14 the leaf buffer ``clkbuf_leaf_0_clk_regs`` (BUFx12, 30
loads) was swapped for HB1xp67. The layout report failed on 31 clock
pins::

    FAIL  slew: u_seq/stage_kind[10][5]$_DFF_P_/CLK is 369.3 ps, above 320.0
    layout_report: bfe_tile SS func FAILED, 21 failures

An SDC that adds ``set_max_transition 100`` to the tile's failed 36 pins
of the unchanged database, so a tighter SDC limit binds::

    FAIL  slew: clkbuf_0_u_regfile/g_entry[1].entry_clk/A is 235.4 ps, above 100.0

The register file report, given the top's SPEF for the tile, failed on
80,375 drivers with loads and no parasitics, and on hold. The flat run
failed to link with the top's netlist in place of the tile's::

    FAIL  link: bfe_tile does not link (Error: 1398 bfe_tile is not a verilog module.)

With the tile's synthesized netlist in place of its layout netlist, 41,513
drivers were left without parasitics::

    annotation     41579 drivers without parasitics, 66 of them with no load
    FAIL  parasitics: 41503 more drivers with loads and no parasitics

The flat run also fails on the tile's netlist as the flow writes it. Each
of the buffers ``_1259_`` to ``_1262_`` drives a net that is left without
loads after scan stitching and keeps the name of a ``scan_out`` port.
``write_verilog`` therefore connects it to the port, which already has
``assign scan_out[k] = scan_chain_end_k``, so every ``scan_out`` port has
two drivers in the netlist. The 96 drivers on those nets are partly
annotated::

    FAIL  parasitics: no parasitics from the SPEF files at
          g_tile\[0\].u_tile/_1259_/Y (partially unannotated)

The flat figures of section 2.3 were taken on a copy of the netlist with
the four buffers removed.

4 Runs on P14
=============

The layout report and flat timing were run on P14 with T24. In mode shift
the top's layout report failed all three corners::

    FAIL  clock: 1154 clock pins on the network of clk get no rising edge, such as u_bcast.base_data[0]$_DFF_P_/CLK

and flat timing failed on 13,824 unconstrained endpoints inside the tiles.
Leaving ``test_mode`` free had not been enough, since the top's clock gates
take SE from ``scan_en`` too. Both scripts now leave ``scan_en`` and
``test_mode`` free in shift, which times the paths of both modes at the
shift clock. The two pins get an input delay and no hold check, since
they are static while a mode runs. A first try that only freed them, and a
second that also excluded every path from them, left every SE pin
unconstrained in the flat run. The shift sessions were then run again (excerpts
``runs/signoff/layout_P14.txt``, ``flat_*_shift.txt``).

5 Not checked
=============

No script has run on a routed and extracted database. The set of drivers
that may go without parasitics is those without a load, which is all that
the estimates left out (102 flat), and an extracted SPEF may leave out
others. The flat run's memory with the top's clock tree is not known. With
the placed top's clocks propagated it passed 15 GB, and the driver limits
every session to ``REPORT_MEMORY_GB`` (15), so such a run ends as a
failure.

Up to P14 the flat run took the SDC's mean clock arrival over every
register, the tiles' included, and counted ``check_setup`` items at the
top's own level without failing them. The script now refers the ports to
the top's own registers, as sign-off does, and gives each such item a
reason that it confirms on the netlist (``runs/flat_timing_s8.rst``). Only
the whole design's TNS is given, not that of each path group.

Insertion delay is the late arrival of the rising edge, with the 5%
derate. The slew of the clock ports themselves comes from the driving
cell and is not listed. The two drivers on each tile ``scan_out`` port were found by these
runs and are not fixed. The SRAM views are typical only, so every figure
that rests on them is an estimate.
