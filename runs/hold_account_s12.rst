.. ===========================================================================
.. hold_account_s12.rst : hold buffers of release 1.0.1 by path and stage
.. ===========================================================================

================================================
Hold buffers of release 1.0.1 by path and stage
================================================

1 Run
=====

The account reads the rebuild of c6c8ff5 (session 12): a build of the
release 1.0.1 commit at eight threads in a clone of its own, started at
04:55 UTC on 2026-12-27, whose top was built on the committed tile views.
The tile ran from synthesis to GDS by 06:40. The top reached
``7_eco.odb`` at 06:30, and its touch-up was then killed twice (make
status 137) in its detailed route, at 13 and 19 GB, while other builds
shared the machine. A third start of the touch-up from the same
``7_eco.odb`` at four threads, outside the rebuild's folder, was killed
the same way at 08:22. All three logs agree up to the route::

    before: setup 82.1 ps, hold -3.6 ps
    slew round 0: 9 drivers over 305 ps, 8 made stronger
    [INFO RSZ-0032] Inserted 1 hold buffers.
    touch-up cells: 9, nets routed again: 33

The rebuild therefore has no ``7_touchup``, ``8_final`` or views of the
top, and the top's account reads ``7_eco.odb`` with ``7_eco.spef``
(``HOLD_FINAL=7_eco``). It holds every hold buffer of C3's top but the
one that the touch-up adds, and none of the touch-up's eight resized
drivers.

Each build file was compared with C3's list in ``repeatability_s11``
(sha256, first 12 hex digits, the SPEF without its date, as
``scripts/stage_checksums.sh`` computes them). The results are in the
table below.

=========  ===========================================  ==================================
Level      Files equal to C3                            Not compared
=========  ===========================================  ==================================
bfe_tile   all 25, ``1_synth.v`` to ``8_final.gds``     none
           and the four views
bfe_top    all 15, ``1_synth.v`` to ``7_eco.spef``      ``7_touchup``, ``8_final``, GDS
                                                        and views, which were not built
=========  ===========================================  ==================================

The tile's views in the rebuild's folder are the committed ones, put
there when the rebuild started, so the rebuild did not write them. The
rebuild equals C3 byte for byte in every file that it wrote.

2 Method
========

``scripts/hold_account.tcl`` runs in OpenROAD, one level a session, at
four threads::

    env HOLD_LEVEL=bfe_tile HOLD_BUILD=/work/base/build/bfe_tile HOLD_OUT=OUT \
        openroad -no_init -no_splash -exit -threads 4 scripts/hold_account.tcl
    env HOLD_LEVEL=bfe_top HOLD_BUILD=/work/base/build/bfe_top HOLD_FINAL=7_eco \
        HOLD_OUT=OUT FLOW_TILE_VIEWS=views openroad ... scripts/hold_account.tcl

The tile took 92 s and the top 287 s, and both passed. A run before
the script also took the kit's delay cells for hold buffers, as the
current flow's tree and global-route stages insert them, gave identical
files. ``make
hold-account`` runs the same script for both levels on ``build/``.

A hold buffer is an instance named ``hold<n>``, the resizer's name for
hold repair. Every one at both levels is a ``BUFx2_ASAP7_75t_L`` of
0.0729 um2. Each is followed through the hold buffers behind it to the
first pins that are not hold buffers. An endpoint among them is reported
to itself, and a gate input through the hold buffer that drives it, with
``report_checks -path_delay min -format full_clock_expanded`` at FF and
at SS, on the flow SDC, the final SPEF read for each corner and
propagated clocks. The SDC is read ahead of the SPEF, as the ECO,
touch-up and final sessions read it. Every figure below is taken from
those report lines, and a line of another form stops the script.

A path's class is the kind of its endpoint pin with the groups at its
two ends: a port bus, a unit (the first level of the hierarchy), the
tile or an SRAM. A buffer takes the class of its path with the least
slack at the corner where that slack is smaller. The clock paths of
launch and capture are compared pin by pin from the clock port to find
their common point and where they part.

The inserting stage comes from the instance names in ``4_place``,
``5_cts``, ``6_grt``, ``7_drt``, ``7_eco``, ``7_touchup`` and
``8_final``. A final hold buffer counts as the same buffer in the stage
before when it is a hold buffer there too and reaches a pin in common
or stands at the same place. A name that a removal freed and that came
back on another buffer would count as new in the later stage, and a
buffer renamed in place would show as a removal with a buffer of the
same master at the same location. Neither occurred. At both levels no
hold buffer left between stages and none changed master, and only the
legalization of the global-route stage moved any (387 in the tile,
1,854 in the top). The names of each stage's buffers follow those of the
stage before (tile ``hold314`` to ``hold2057`` at the tree, then
``hold2424`` to ``hold2763``, then ``hold2876`` to ``hold2998``).

The margins are those of the flow scripts at c6c8ff5: 10 ps in the
tree, global-route and ECO stages, 5 ps in the touch-up, all at SS and
FF (the touch-up also at TT), with SLVT kept out.

The script was seen failing on bad inputs. A wrong build folder gives::

    FAIL  HOLD_BUILD '/work/base/build/bfe_tiles' is not a folder
    hold_account: bfe_tile FAILED, 1 failures

with status 1. The top's rebuild folder without ``HOLD_FINAL`` gives
seven ``FAIL  missing input`` lines (``7_drt.odb`` to ``8_final.spef``)
and status 1, and ``make hold-account`` on this checkout's empty
``build/`` ended with make status 2. The first run on the tile failed on
its touch-up log, which has no RSZ-0032 line because the touch-up found
no violation (RSZ-0033). The script accepts that line since.

3 Counts and area
=================

The tile's hold buffers are counted by class and inserting stage in the
table below, for one instance and for the twelve. The tile's standard
cell area is 8,369.0 um2 without fill, so the hold buffers take 1.9% of
it.

=================================================  =====  =====  =====  ========  =====  =======  ======  =======
Class (tile)                                       Tree   GRT    ECO    Touch-up  Count  um2      x12     x12 um2
=================================================  =====  =====  =====  ========  =====  =======  ======  =======
Scan links, register file to register file         548    271    74     0         893    65.10    10,716  781.2
Scan links between other registers                 246    64     49     0         359    26.17    4,308   314.0
Scan links from ``scan_in``                        21     0      0      0         21     1.53     252     18.4
``ld_data`` to its input registers                 775    0      0      0         775    56.50    9,300   678.0
``cfg_threshold`` to its input registers           109    0      0      0         109    7.95     1,308   95.4
Four other input ports                             36     0      0      0         36     2.62     432     31.4
Total                                              1,735  335    123    0         2,193  159.87   26,316  1,918.4
=================================================  =====  =====  =====  ========  =====  =======  ======  =======

The four other ports are ``cfg_sweeps`` (18), ``rst_n``, ``dr_grant``
and ``ld_valid`` (6 each). The stage logs report inserting 1,744, 340,
123 and 0 (RSZ-0033) hold buffers. Nine of the tree's and five of the global route's were gone
before their stage wrote its database. The other scan links are within
``u_seq`` (83), the two CORDICs (88 within, 14 between), the register
file and its neighbours (128) and the smaller units.

The top's hold buffers are counted in the next table. The top's own
standard cell area is 4,656.5 um2 without fill at ``7_eco``, so the hold
buffers take 12.2% of it.

=================================================  =====  =====  =====  =====  ======
Class (top, at ``7_eco``)                          Tree   GRT    ECO    Count  um2
=================================================  =====  =====  =====  =====  ======
``pt_in`` to the west pass-through stage           2,711  0      0      2,711  197.63
``h_data``, ``h_last``, ``h_valid`` to ``u_h_in``  365    107    331    803    58.54
``rpt_ready`` to ``u_report``                      6      0      1      7      0.51
SRAM inputs                                        1,839  0      0      1,839  134.06
Scan links between registers                       1,346  127    233    1,706  124.37
Scan link from ``scan_in[4]`` (APB chain)          0      0      4      4      0.29
Data, register to register                         289    90     367    746    54.38
Total                                              6,556  324    936    7,816  569.79
=================================================  =====  =====  =====  =====  ======

The touch-up adds one more (section 1), 7,817 in all. The scan links
are within ``u_report`` (551), within ``u_bcast`` (345), from
``u_drain`` to ``u_bcast`` (245) and back (160), within ``u_drain``
(108) and between other units (297). The data paths are mostly within
``u_bcast`` (397), whose worst paths run from ``base_data`` to the
column copies, and within ``u_drain`` (233). The SRAM inputs come from
``u_h_in`` to the two H banks (796), from ``u_quant`` to the V store
(762), from ``u_drain`` (228) and ``u_cdc`` (42) to the singular value
store, and from ``u_report`` (11).

By the first pin past each chain, the top has 3,124 buffers on D pins
(2,711 of them ``pt_in``), 1,684 on SI pins, 740 on SRAM pins and 2,268
on gates. The tile has 920 on D and 1,273 on SI pins. A chain can reach
several pins, and 445 of the top's buffers reach both a gate and a flop
pin (429 an SI pin, 16 a D pin). Each counts once, by the pin of its
worst path.

4 Causes in the tile
====================

The figures of the worst and of a median endpoint of each main class are
given in the table below, in ps. The worst endpoint is the one whose path
needs the most hold buffers for its need and the margin; the median is
the middle one in that order. Launch and capture are the clock arrivals
at the two clock pins (early and late), common the arrivals at the
common point (early/late), CRPR the credit, OCV the 5% share in the
non-common parts, Req the library hold plus 8 ps uncertainty plus the
10 ps margin, C2Q the clock-to-output (for a port, its driver), Data the
other data delay, Bufs the hold buffers on the path and their delay,
and Need the delay that the path lacks without them. The register-file
paths end at the SI pins of ``g_entry[20].im[15]`` (from
``read_data[118]``) and ``g_entry[15].im[10]`` (from
``g_entry[13].im[6]``), the ``u_seq`` link at ``stage_address[8][4]``,
and the port paths at the D pins of ``ld_data_q[114]``,
``ld_data_q[74]`` and ``threshold_q[15]``.

========================  ======  =======  ===========  ====  ====  ====  ====  ====  ========  =====  =====
Path, corner              Launch  Capture  Common       CRPR  OCV   Req   C2Q   Data  Bufs      Need   Slack
========================  ======  =======  ===========  ====  ====  ====  ====  ====  ========  =====  =====
Register file worst, FF   146.2   212.7    9.1/14.4     0.0   16.7  25.0  34.4  0.0   6, 61.4   47.0   14.3
Register file worst, SS   248.1   381.1    17.3/24.4    0.0   29.1  29.6  67.5  0.0   6, 120.9  85.1   35.7
Register file median, FF  163.1   183.8    32.1/36.4    4.4   13.9  23.0  29.7  0.1   2, 22.0   -0.4   22.4
Register file median, SS  285.8   321.7    56.7/64.5    7.8   24.3  28.1  56.7  0.1   2, 43.6   -10.6  54.2
u_seq link median, FF     146.8   169.6    120.0/135.7  15.7  3.0   24.9  29.3  0.1   1, 12.1   -7.3   19.4
u_seq link median, SS     246.8   284.5    203.4/230.4  26.9  4.9   29.5  56.8  0.1   1, 24.2   -26.6  50.8
ld_data worst, FF         170.2   196.6    120.0/135.7  0.0   5.5   25.0  1.1   0.1   7, 69.5   40.2   29.3
ld_data worst, SS         269.9   312.7    203.4/230.4  0.0   7.4   25.9  1.8   0.1   7, 136.0  56.8   79.2
ld_data median, FF        170.2   185.8    120.0/135.7  0.0   5.0   24.4  1.0   0.2   6, 62.7   28.7   34.0
cfg_threshold worst, FF   170.2   194.6    167.9/191.3  0.0   0.3   24.2  1.0   0.1   7, 69.5   37.6   31.9
cfg_threshold worst, SS   269.9   308.7    268.0/305.6  0.0   0.2   24.3  1.7   0.1   7, 135.9  51.3   84.6
========================  ======  =======  ===========  ====  ====  ====  ====  ====  ========  =====  =====

**Input ports (920 a tile, all from the tree stage).** Every data input
has a minimum input delay of 0 against the clock pin of the register
nearest the mean arrival, which ``at_mean_arrival`` chooses when the SDC
is read. The timer starts the port's data at that register's early
clock arrival and gives it no reconvergence credit, since an input delay
is not a clock path. The derate of the whole shared tree therefore
counts. ``cfg_threshold[15]`` shows it plainly: its register hangs on
the same leaf as the reference ``threshold_q[10]``, yet the common tree
reads 167.9 ps early and 191.3 ps late at FF. Those 23.4 ps and 1.1 ps
more to the two flops, with 6.2 ps of library hold and 8 ps uncertainty
less the 1.0 ps driver and 0.1 ps of wire, make the 37.6 ps need. For ``ld_data`` the common point is higher
(``clkbuf_3_1_0_clk_regs``, 15.7 ps uncredited) and the two leaves add
5.5 ps of derate and a few ps of skew. Seven buffers of 9.5 to 10.6 ps
give 69.5 ps at FF, 29 ps of slack where 10 ps were asked.

The reference depends on when the SDC is read. Read ahead of the SPEF,
as the flow reads it, ``threshold_q[10]`` is chosen, 19 ps later than
the registers' mean at FF (early 170.1, late 194.1 against a mean of
163.0) and 12 ps later at SS. On the extracted tree ``at_mean_arrival``
chooses ``u_cordic_1/y_0[9]``, whose early arrival is 15.8 ps sooner at
FF and 14.1 ps sooner at SS, and every port path's need grows by that.
At the final timing the estimate of what the 920 buffers cover is need
479, margin 154 and beyond both 287, but with the other reference most
of the 287 would be needed.

**Register-file scan links (893).** The chains run through the 32
entries, each behind its own clock gate, and between the read registers
on the free branch and the entries. Of the 468 endpoints, 416 join
flops on different clock gates, whose clock paths part above the gates
(at ``clkbuf_0_clk``, ``clkbuf_1_0__f_clk`` or ``clkbuf_1_1__f_clk``),
so only 4 to 8 ps of credit remain and about 110 to 150 ps of path at
FF are not common. A further 38 join the free branch to a gated entry.
Their paths part at the clock port itself, with no credit at all, and
the gated side
arrives late (entry 20's gated tree reaches its flops 66.5 ps after the
read register at FF, 133 ps at SS), which takes up to six buffers. Ten
join leaves of one gate and four leaves of the free branch. On average
the different-gate links need 0.5 ps at FF and -8.9 ps at SS, so their
one or two buffers mostly serve the margin: the estimate is need 396,
margin 336 and beyond 161.

**Other scan links (359, and 21 from ``scan_in``).** These join flops on
different leaves of the free branch, with the common point one to three
levels above the leaves. Their mean need is -4 to -7 ps at FF and about
-25 ps at SS, so the 10 ps margin alone asks for their single buffer
(need 85, margin 206, beyond 68). The ``scan_in`` links are port paths
and behave as the input ports do.

5 Causes in the top
===================

The figures of the top's main classes are given in the table below, in
the columns of section 4. The paths end at ``u_passthru.u_west.q[4]``
and ``q[215]``, ``u_h_in.store_data[0]``, ``wd_in[99]`` of H bank 1
(from ``u_h_in.store_data[99]``) and ``wd_in[68]`` of bank 0, the SI of
``u_report.g_slot[0].entry[24]`` (from ``rpt_data[61]``), the SI of
``u_bcast.g_column[0].column_data[121]`` (from
``u_drain.column_data[7]``) and the D of
``u_bcast.g_column[1].column_data[66]`` (from ``base_data[66]``).

============================  ======  =======  ===========  ====  ====  ====  ====  ====  =========  =====  =====
Path, corner                  Launch  Capture  Common       CRPR  OCV   Req   C2Q   Data  Bufs       Need   Slack
============================  ======  =======  ===========  ====  ====  ====  ====  ====  =========  =====  =====
pt_in worst, FF               413.6   464.7    210.8/238.2  0.0   21.5  24.3  1.5   0.4   10, 97.4   63.4   34.0
pt_in worst, SS               678.9   752.0    355.8/403.1  0.0   33.6  9.9   2.9   0.4   10, 169.7  69.8   100.0
pt_in median, FF              413.6   459.5    210.8/238.2  0.0   21.2  22.6  1.6   0.5   10, 96.8   56.5   40.4
h_data worst, FF              413.6   481.7    210.8/238.2  0.0   22.3  22.7  2.9   15.8  7, 83.8    62.1   21.8
SRAM worst, FF                421.0   479.6    255.7/290.3  34.6  17.7  68.0  28.5  7.8   11, 124.2  45.7   78.5
SRAM worst, SS                701.4   807.2    427.6/486.6  59.0  29.7  68.0  53.2  13.1  11, 231.0  38.5   192.6
SRAM median, FF               422.7   478.1    255.7/290.3  34.6  17.7  68.0  30.7  7.5   6, 78.0    40.6   37.4
u_report link median, FF      414.7   475.1    262.8/298.8  36.0  16.4  22.6  27.7  0.0   2, 21.5    9.2    12.3
u_report link median, SS      682.2   784.5    436.6/498.1  61.5  26.6  27.6  53.7  0.0   2, 42.5    4.6    38.0
u_drain to u_bcast worst, FF  411.8   524.0    84.8/99.1    14.3  37.4  23.5  31.6  0.1   10, 98.7   79.7   19.0
u_drain to u_bcast worst, SS  654.0   851.7    127.5/148.6  21.1  61.2  14.2  58.9  0.1   10, 171.5  121.8  49.7
Column copy worst, FF         410.3   532.7    258.6/293.9  35.3  19.4  22.0  28.3  6.6   8, 85.6    64.0   21.5
Column copy worst, SS         656.1   862.8    425.8/484.4  58.6  30.1  20.8  52.9  11.6  8, 156.1   94.5   61.6
============================  ======  =======  ===========  ====  ====  ====  ====  ====  =========  =====  =====

**Pass-through inputs (2,711, 9.38 a bit, all from the tree stage).**
The 289 ``pt_in`` ports have a minimum input delay of 0 against
``u_drain.capture_data[17]/CLK``, the register that ``at_mean_arrival``
chooses when the SDC is read ahead of the SPEF. That register and the
west pass-through registers share the clock only from the port through
the root, the early branch and its twelve head delay buffers to
``clock_early_25086``, the spine's centre, 211 ps of the reference's
414 ps at FF. There the reference turns east along the spine
(``clock_spine_15136``, ``clock_spine_25150``) to a tap with five delay
buffers, and the pass-through registers run to the spine's west end
(``clock_spine_-15102`` to ``clock_spine_-55131``) and an input tap.
Their nominal arrivals differ by only about 2 ps, but the port gets no
reconvergence credit, so at FF the 27.4 ps between the early and late
arrival at the spine's centre and 21.5 ps of derate on the two
non-common parts make a 51.1 ps skew. With 6.3 ps of library hold and
8 ps uncertainty less the 1.5 ps driver and 0.4 ps of wire, the need is
63.4 ps at FF. SS needs 69.8 ps but gets 17 ps a buffer, so FF binds:
need and margin ask for 73.4 ps, eight BUFx2 of 9.4 to 11.3 ps, and the
bits carry eight (13 bits), nine (153) or ten (123). The estimate over
the 289 bits is need 1,796, margin 296 and beyond 619, about two a bit.

The surplus comes from the tree stage, which inserted all of them on
its own estimate of the clock. Its clock report (``5_cts.clock.rpt``)
gives the port registers a mean late arrival of 527.4 ps at FF and
841.2 ps at SS, where on the extracted tree the reference and the west
registers arrive at 465 to 471 ps at FF and 752 to 775 ps at SS, so
the uncredited 10% of latency was about 6 ps larger at FF then. The
reference also matters. On the extracted tree it sits 13 ps (FF) and
17.5 ps (SS) before the registers' mean, and ``at_mean_arrival`` chosen
after the SPEF picks ``u_drain.grant[9]``, whose early arrival is
11.5 ps later at FF. That would take about one buffer a bit off.

**Other input ports (810).** ``h_data`` into ``u_h_in`` has the same
budget and the same uncredited head (the common point is again
``clock_early_25086``), and the ``u_h_in`` registers arrive later
(481.7 ps at FF), so the need is 62 ps at FF and 94 ps at SS. Of the
792 buffers 320 came at the ECO, after the routed extraction.

**SRAM inputs (1,839, all from the tree stage).** The SRAM views hold
every input for 50 ps after the clock at every corner, and the SRAMs'
clock taps sit on the spine near their launching registers, so the
paths do get credit (34.6 to 36.0 ps at FF). With 8 ps uncertainty the
requirement is 58 ps against a clock-to-output of about 29 ps and a few
ps of wire and gates. The need is 40 to 46 ps at FF and less at SS, and
the estimate is need 1,110, margin 246, beyond 483. These views are
typical-only, so the 50 ps and these counts are estimates.

**Scan links (1,706, and 4 on the APB chain).** The ``u_report`` slots,
the ``u_bcast`` column copies and the ``u_quant`` registers sit behind
clock gates whose trees are 150 to 180 ps long below the spine or hub
where the paths part; 302 endpoints join flops on different gates and
165 a gated and a free register. The credit covers the common part, so
the median ``u_report`` link needs only 9.2 ps at FF: 8 ps of nominal
skew and 16.4 ps of derate, with library hold and uncertainty, less
27.7 ps clock-to-output. The margin then makes it two buffers. The
links between ``u_drain`` and ``u_bcast`` part at the trunk
(``clock_trunk_44992``) or the root, with 14 ps of credit or less, and
the column copies arrive 112 ps after ``u_drain`` at FF and 198 ps at
SS, which takes up to ten buffers. The estimate over the family is need
868, margin 460, beyond 377.

**Data from register to register (746).** The largest part is
``u_bcast.base_data`` to its column copies (397). The base register's
clock gate is fed from the gate hub directly, while each column copy's
gate is fed through five more delay buffers and drives a slower gated
tree (83 ps to its first buffer against 60 ps), so a copy is clocked
122 ps after its source at FF (207 ps at SS), and the credit at
``clock_gate_hub5024`` covers only 35 ps. Of these buffers 340 came at
the ECO. Within ``u_drain`` (233) the paths part at the root
with 2.3 ps of credit.

**The ECO.** The global-route stage ended at +7.1 ps (SS) and +9.8 ps
(FF). On the detailed route's extraction the ECO found hold at
-60.4 ps on 403 endpoints and inserted 936 buffers, 340 of them on the
column copies of ``u_bcast``, 320 on ``h_data`` and 233 on scan links.

6 Tool lines
============

The report lines of one path of each main class follow, at FF. The
paths of every class, at FF and SS, are written by the script into
``LEVEL.paths.rpt``. Below, ``...`` marks left-out lines.

Tile, input port on the reference register's leaf::

    Startpoint: cfg_threshold[15] (input port clocked by clk)
    Endpoint: threshold_q[15]$_DFF_P_
       9.11    9.11 ^ clk (in)
    ...
      21.76  120.00 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
      47.94  167.95 ^ clkbuf_leaf_76_clk_regs_split0/Y (BUFx12_ASAP7_75t_L)
       2.20  170.15 ^ threshold_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  170.15 v input external delay
       0.96  171.11 v cfg_threshold[15] (in)
      10.55  181.66 v hold1571/Y (BUFx2_ASAP7_75t_L)
    ...
       9.92  240.60 v hold1574/Y (BUFx2_ASAP7_75t_L)
       0.12  240.72 v threshold_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             240.72   data arrival time
    ...
      24.92  135.66 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
      55.60  191.26 ^ clkbuf_leaf_76_clk_regs_split0/Y (BUFx12_ASAP7_75t_L)
       3.33  194.59 ^ threshold_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.00  202.59   clock uncertainty
       0.00  202.59   clock reconvergence pessimism
       6.18  208.78   library hold time
             208.78   data required time
              31.94   slack (MET)

Tile, register-file scan link from the free branch to a gated entry::

    Startpoint: u_regfile/read_data[118]$_DFF_P_
    Endpoint: u_regfile/g_entry[20].im[15]$_DFFE_PP_
       9.11    9.11 ^ clk (in)
      17.03   26.13 ^ delaybuf_10_clk/Y (BUFx12_ASAP7_75t_L)
    ...
      22.44  139.53 ^ clkbuf_leaf_75_clk_regs/Y (BUFx12_ASAP7_75t_L)
       6.66  146.19 ^ u_regfile/read_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      34.44  180.62 v u_regfile/read_data[118]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      13.03  193.65 v hold2898/Y (BUFx2_ASAP7_75t_L)
    ...
       9.64  241.98 v hold2461/Y (BUFx2_ASAP7_75t_L)
       0.05  242.03 v u_regfile/g_entry[20].im[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      14.45   14.45 ^ clk (in)
      21.97   36.42 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
      20.95   57.37 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
      33.41   90.78 ^ clkbuf_leaf_3_clk/Y (BUFx12_ASAP7_75t_L)
      40.43  131.22 ^ u_regfile/g_entry[20].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
      49.99  181.20 ^ clkbuf_0_u_regfile/g_entry[20].entry_clk/Y (BUFx12_ASAP7_75t_L)
      24.43  205.63 ^ clkbuf_2_2__f_u_regfile/g_entry[20].entry_clk/Y (BUFx12_ASAP7_75t_L)
       7.06  212.69 ^ u_regfile/g_entry[20].im[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       8.00  220.69   clock uncertainty
       0.00  220.69   clock reconvergence pessimism
       7.00  227.70   library hold time
              14.33   slack (MET)

Top, pass-through input::

    Startpoint: pt_in[4] (input port clocked by clk)
    Endpoint: u_passthru.u_west.q[4]$_DFF_P_
      11.63   13.86 ^ clock_root4988/Y (BUFx16f_ASAP7_75t_L)
      18.81   32.67 ^ clock_early_15085/Y (BUFx16f_ASAP7_75t_L)
      16.13   48.80 ^ clock_early_head_delay5210/Y (BUFx4_ASAP7_75t_L)
    ...
      14.59  197.07 ^ clock_early_head_delay5221/Y (BUFx4_ASAP7_75t_L)
      13.72  210.79 ^ clock_early_25086/Y (BUFx16f_ASAP7_75t_L)
      28.96  239.75 ^ clock_spine_15136/Y (BUFx16f_ASAP7_75t_L)
      23.02  262.77 ^ clock_spine_25150/Y (BUFx16f_ASAP7_75t_L)
    ...
      14.54  412.82 ^ clkbuf_1_1__f_clock_early_7_4_3_out5166/Y (BUFx12_ASAP7_75t_L)
       0.77  413.59 ^ u_drain.capture_data[17]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       0.00  413.59 v input external delay
       1.52  415.11 v pt_in[4] (in)
      10.17  425.28 v hold11874/Y (BUFx2_ASAP7_75t_L)
    ...
      11.26  512.47 v hold10660/Y (BUFx2_ASAP7_75t_L)
       0.42  512.88 v u_passthru.u_west.q[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    ...
      16.65  222.58 ^ clock_early_head_delay5221/Y (BUFx4_ASAP7_75t_L)
      15.63  238.22 ^ clock_early_25086/Y (BUFx16f_ASAP7_75t_L)
      27.57  265.79 ^ clock_spine_-15102/Y (BUFx16f_ASAP7_75t_L)
    ...
      20.77  368.94 ^ clock_spine_-55131/Y (BUFx16f_ASAP7_75t_L)
      20.07  389.01 ^ clock_early_0_0_input_15132/Y (BUFx12f_ASAP7_75t_L)
    ...
       5.30  464.66 ^ u_passthru.u_west.q[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       8.00  472.66   clock uncertainty
       0.00  472.66   clock reconvergence pessimism
       6.26  478.92   library hold time
             478.92   data required time
              33.96   slack (MET)

Top, SRAM input::

    Startpoint: u_h_in.store_data[99]$_DFFE_PN_
    Endpoint: u_h_store.u_bank1.u_macro
       0.21  421.00 ^ u_h_in.store_data[99]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)
      28.54  449.53 ^ u_h_in.store_data[99]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)
      10.75  460.29 ^ hold9147/Y (BUFx2_ASAP7_75t_L)
    ...
      11.08  549.61 ^ hold6306/Y (BUFx2_ASAP7_75t_L)
       6.26  555.86 v _09244_/Y (INVx1_ASAP7_75t_L)
      24.17  580.03 v hold6307/Y (BUFx2_ASAP7_75t_L)
       1.52  581.55 v u_h_store.u_bank1.u_macro/wd_in[99] (fakeram_256x128)
    ...
      15.52  475.20 ^ clock_early_sram3_15189/Y (BUFx12f_ASAP7_75t_L)
       4.42  479.61 ^ u_h_store.u_bank1.u_macro/clk (fakeram_256x128)
       8.00  487.61   clock uncertainty
     -34.61  453.01   clock reconvergence pessimism
      50.00  503.01   library hold time
              78.54   slack (MET)

Top, broadcast register to a column copy::

    Startpoint: u_bcast.base_data[66]$_DFF_P_
    Endpoint: u_bcast.g_column[1].column_data[66]$_DFF_P_
      10.93  258.58 ^ clock_gate_hub5024/Y (BUFx12f_ASAP7_75t_L)
       9.75  268.32 ^ clock_interface_gate1_15025/Y (BUFx12f_ASAP7_75t_L)
      11.44  279.76 ^ u_bcast.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    ...
       0.30  410.32 ^ u_bcast.base_data[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
      12.54  293.90 ^ clock_gate_hub5024/Y (BUFx12f_ASAP7_75t_L)
      16.39  310.29 ^ clock_interface_delay5587/Y (BUFx4_ASAP7_75t_L)
    ...
      14.16  397.58 ^ u_bcast.g_column[1].u_column_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      12.79  410.36 ^ clock_gate_driver25192/Y (BUFx12f_ASAP7_75t_L)
      83.23  493.59 ^ clkbuf_0_clock_gate_driver2_out5191/Y (BUFx12_ASAP7_75t_L)
    ...
       1.05  532.68 ^ u_bcast.g_column[1].column_data[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.00  540.68   clock uncertainty
     -35.33  505.35   clock reconvergence pessimism
       3.98  509.33   library hold time
              21.53   slack (MET)

7 Not examined
==============

The top's touch-up, final database, SPEF and views were not built, so
the top's account is on ``7_eco`` and leaves out the touch-up's one hold
buffer and its resizing, and those files of the top were not compared
with C3. The views of the tile were not rebuilt. Neither level was
timed at TT, where the touch-up also repaired (it inserted none in the
tile and one in the top), nor in sign-off's functional and shift modes:
the figures are the flow SDC's. The tiles inside the top are their
Liberty views, and their own hold buffers are counted by the tile's
account, not timed in the top.

The split into need, margin and beyond is an estimate at the final
timing, each buffer counted at the mean delay of its path's buffers; no
buffer was removed to confirm it. The effect of the reference chosen
after the SPEF was estimated from the two registers' arrivals and was
not timed. The tree stage's own timing was not repeated, so its larger
clock estimate is shown by its clock report only. A renamed or reused
hold buffer would have been found by its master and place or its pins;
none was.
