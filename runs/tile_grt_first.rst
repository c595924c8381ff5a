.. ===========================================================================
.. tile_grt_first.rst : first global route of the tile
.. ===========================================================================

===============================
First global route of the tile
===============================

1 Layer adjustments
===================

The tile routes on M2 to M5, with the clock on M4 and M5
(``flow/scripts/tile_grt.tcl``, ``make tile-grt``). The first route (T11)
kept back half of M2, 30% of M3 and 25% of M4 and M5. After the first pass
the router still had overflow and went on to extra iterations at about 10 s
each::

    M2         Horizontal     577234        275689          52.24%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 6/100

The run was stopped there. Routes with less kept back showed why. The
router puts 250,000 to 276,000 units of demand on M2 whatever the
adjustment, which is about all that half of M2 leaves (275,689), while M5
stays almost empty. With a quarter kept back on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              415266        255472           61.52%             0 /  0 /  0
    M3              542686        223931           41.26%             0 /  0 /  0
    M4              418829        141276           33.73%             0 /  0 /  0
    M5              398967         31526            7.90%             0 /  0 /  0

The script now keeps back 25% of M2 and M3 and 15% of M4 and M5. The route
(T12) clears its overflow in 8 extra iterations::

    M2              415266        250176           60.24%             0 /  0 /  0
    M3              542686        213054           39.26%             0 /  0 /  0
    M4              467377        147749           31.61%             0 /  0 /  0
    M5              445285         24020            5.39%             0 /  0 /  0
    Total          1870614        634999           33.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 475521 um

M2 at 60% is the figure to watch in detailed routing, since ASAP7's cell
pins are reached from M2.

2 Timing on global-route parasitics
===================================

With the clock tree of T10 and the routed parasitics, setup at SS fell from
+1.0 ps to -118.6 ps and hold went negative at both corners. The worst
paths are again those into the register file. The gated branches spread
much more than on placement estimates, because each ICGx1 drives the wire
from its place beside the enable decoder to its gated sub-tree, and that
wire is now routed::

    1179.8 ^ u_regfile/g_entry[22].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)   slew 83.5
    1257.5 ^ u_regfile/g_entry[22].re[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     306.0 ^ u_seq/stage_kind[10][2]$_DFF_P_/CLK (launch)
    -111.4   slack (VIOLATED)

64 pins on 22 nets also broke the 320 ps slew limit. A tree in which the
gates were left where the tree builder moves them was tried as well. It met
setup after the tree too, but at global route it started repair from
-135.2 ps and -43.8 ns against -112.3 ps and -22.9 ns, so the gates stay
held.

The script therefore repairs slew, setup and hold (10 ps margin) on the
global-route parasitics, legalizing each repair between an incremental
start and end of the router (T13). Setup repair started from -112.3 ps and
ended within a few ps of zero, with 221 buffers and 770 resized cells (586 of
them a Vt swap), and hold took 442 buffers::

    final |  7 |  770 |  221 |  6 |  122 | +0.3% |  0.019 |  0.0 |  0.0 |  0 | ...
    [INFO RSZ-0032] Inserted 442 hold buffers.

Once legalized and routed again, 101 pins were over the slew limit, up to
510 ps on a drain net::

    u_drain/_4798_/A                      320.00  510.38 -190.38 (VIOLATED)

A last slew repair and legalization after the timing repair was then added
(T14). It buffered 20 nets and left no pin over the limit, and setup and
hold stayed as in T13. The worst setup path still ends in the register
file, on an entry flop whose gated branch is early::

    Startpoint: u_seq/stage_kind[10][2]$_DFF_P_
    Endpoint: u_regfile/g_entry[24].im[1]$_DFFE_PP_
                                  -2.5   slack (VIOLATED)

T14 has 74,367 cells, 8,355 um2 of cell area (54.3%) and 1.7% of its cells
in SLVT. The stage takes about 9 minutes on 8 threads, most of it in setup
repair on the routed parasitics.

3 Results
=========

The table gives the figures before and after repair at global route. The
overflow is that of the full route. The incremental routes after each
repair do not report it.

==========================  ================  ================  ================
Figure                      T12 (no repair)   T13 (repaired)    T14 (and slew)
==========================  ================  ================  ================
Setup WNS, SS               -118.6 ps         -2.5 ps           -2.5 ps
Setup TNS, SS               -15.05 ns         -0.019 ns         -0.016 ns
Hold WNS, SS                -37.9 ps          +15.1 ps          +15.1 ps
Setup WNS, FF               +213.3 ps         +219.9 ps         +219.9 ps
Hold WNS, FF                -26.1 ps          +10.0 ps          +10.0 ps
Register latency, SS        243 to 372 ps     243 to 393 ps     243 to 393 ps
Register latency, FF        142 to 211 ps     142 to 223 ps     142 to 223 ps
Skew, SS (rise)             128.7 ps          150.3 ps          150.3 ps
Skew, FF (rise)             69.9 ps           81.3 ps           81.3 ps
Overflow                    0                 0                 0
Pins over the slew limit    64                101               0
==========================  ================  ================  ================

4 Not checked
=============

The gated branches still spread by about 150 ps at SS, and timing repair
covers that spread with buffers and Vt swaps instead of removing it. Placing
the root of each gated sub-tree next to its clock gate, so that the ICGx1
drives a short wire, is the next step for the tree. The tile has not been
detail-routed, so neither DRC nor antennas are judged, and parasitics are
those of the global route. The tile's views have not been written again
from the built tree.
