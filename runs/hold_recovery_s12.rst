.. ===========================================================================
.. hold_recovery_s12.rst : run record, hold-buffer recovery at both levels
.. ===========================================================================

===================================
Hold-buffer recovery at both levels
===================================

1 Causes
========

Release 1.0.1 (run C3) carried 2,193 hold buffers in each tile and 7,817 in
the top, all BUFx2. ``hold_account_s12.rst`` sorts them by the path they
repair and by the stage that inserted them. Three causes account for most
of them.

- The flow's dont-use list bars the whole ``*xp*`` family, and with it the
  kit's delay cells HB1xp67 to HB4xp67. Every hold repair therefore built
  its delay from BUFx2, about 9.5 ps a cell at FF, where one HB4xp67 gives
  37.6 ps in 1.4 times the area.
- The chains were stitched at placement by location, so a link often
  joined flops behind different clock gates and leaves, and the repair
  paid for their skew and for the derated clock path that the two flops do
  not share (``scan_reorder_s12.rst``).
- The tree stage repairs hold on placement estimates of wires and clock
  arrivals, and most of the buffers (1,744 of 2,193 in the tile, 6,556 of
  7,817 at the top) come from that stage. Later stages add buffers where
  the estimate was short but never take back those that it no longer
  needs.

Port inputs add a fourth cause that none of the changes below removes.
Their budget counts from the clock arrival at the register nearest the
mean (``at_mean_arrival``), and OpenSTA credits no clock reconvergence
pessimism between that reference pin's clock path and the capture
register's, even where the two paths are the same pins. The whole latency
is therefore derated both ways. In the tile, ``ld_data[100]`` is captured
by the reference register itself::

    153.2 ^ ld_data_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      launch, early
      0.0 153.2 v input external delay
    ...
    173.4 ^ ld_data_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        capture, late
      8.0 181.4   clock uncertainty
      0.0 181.4   clock reconvergence pessimism
      6.9 188.3   library hold time

At FF this asks about 31 ps of the input path before the flow's 10 ps
margin, which two HB4xp67 (or six BUFx2) provide.

2 Changes
=========

The following changes were made, each at every stage that repairs hold,
and no repair step was dropped.

- ``repair_hold`` (``flow/scripts/setup.tcl``) releases HB1xp67 to
  HB4xp67 for the hold repair alone and keeps SLVT out of it, as before.
  The resizer then picks HB4xp67 as its hold buffer (``report_buffers``).
  Their pins lie at the cell's edges like a BUFx2's, unlike those of the
  other xp cells that the dont-use list keeps out.
- ``recover_hold`` (``flow/scripts/hold_recovery.tcl``) runs ahead of the
  hold repair at global route and in the ECO. It takes out every hold
  buffer whose delay the worst path through it can spare at SS and FF
  above the stage's 10 ps margin, and the repair that follows tops up what
  falls short. ``remove_buffers`` refuses hold buffers (RSZ-0097), so the
  script moves the loads in the database.
- ``flow/scripts/scan_reorder.tcl`` orders the chains of both levels along
  the built tree, before the first repair (``scan_reorder_s12.rst``).
- The tile's cell mirroring runs in a session of its own
  (``tile_cts_mirror.tcl``), as the top's placement and tree stages
  already did (``tile_repeatability_s12.rst``).

3 Trials at the tree and global-route stages
============================================

Each trial started from a copy of a database of the rebuild of
``c6c8ff5``, which equals C3 file for file, and ran the stage scripts with
``FLOW_BUILD`` set to a folder of its own, on 4 threads. The top's trials
read release 1.0.1's tile views. Hold cells are the instances named
``hold*`` in the stage's database.

===========  ======================================  ===========  ===========  ==============
Trial        Change                                  Tile         Top          Setup SS (ps)
===========  ======================================  ===========  ===========  ==============
rebuild      none (C3)                               2,070        6,880        -28.9 / +28.1
HB           delay cells at tree and global route    1,022        --           -1.9 / --
R1           C3's tree, recovery and delay cells     1,641        5,269        -4.2 / +27.2
             at global route
R2           delay cells at both stages, recovery    906          1,888        -1.9 / +18.6
A            R2 with the chains along the tree       389          --           -14.3 / --
===========  ======================================  ===========  ===========  ==============

The setup column gives the tile's and the top's worst slack at SS on
global-route estimates. A is the tile of the candidate build of section 4,
at its global route. R1 shows that recovery alone takes back little
(296 of 1,735 tile buffers and 1,554 of 6,556 at the top) while the tree
stage's chains of BUFx2 stay. With the delay cells from the tree stage on
(R2), the top's hold cells at global route fell as follows.

=========================  ==============  ==============
Top, global route          rebuild (C3)    R2
=========================  ==============  ==============
pt_in to the first stage   2,711           580
SI pins                    1,274           553
First sink a gate          1,560           342
SRAM pins                  740             251
h_data to a gate           344             128
Other D pins               242             31
=========================  ==============  ==============

4 Candidate builds
==================

Three builds ran the whole flow with ``make`` and 8 threads, each in a
clone of its own at the commit named, beside the other runs of the
session. Build A is the tile at ``ab74f7e``. Build C is the tile at
``1f078ac``, started from A's tree stage, which it rebuilt to the same
``5_cts.odb``. Build T is the top at ``1f078ac`` on release 1.0.1's tile
views and GDS, so that it could start before a new tile existed.

Build A passed every sign-off check but two (``signoff run
signoff/bfe_tile.toml -j 6``): slack, with setup at -15.7 ps at SS, and
rebuilt, since its views differ from the committed ones of release 1.0.1.
The setup miss lies on the register-file clock-gate enables from
``ld_valid_q``, the same paths that held C3 to +3.6 ps. In A the setup
repair at global route reached -0.1 ps, and the hold repair,
legalization and slew repair that follow it took the tile back to
-14.3 ps. The ECO's sizing did not recover it::

    global route, after setup repair    final |  ...  |   -0.149 |  ...
    6_grt.rpt                           SS     -14.3      -0.152       24.0
    7_eco.log                           after ECO: setup -15.1 ps, hold -3.5 ps
    7_touchup.log                       after at SS: setup -15.7 ps, hold 14.5 ps

Build C repaired setup at global route to a 15 ps margin (commit
``1da9cca``) and reached +12.2 ps at SS there, against A's -14.3 ps. The
ECO's whole re-route then moved the same paths the other way, and the
margin was taken out again (``fb81419``)::

    6_grt.rpt                           SS      12.2       0.000       24.0
    7_eco.log                           routed: setup -10.3 ps, hold 6.1 ps
    7_eco.log                           after ECO: setup -25.2 ps, hold -2.1 ps
    7_touchup.log                       after at SS: setup -36.7 ps, hold 20.6 ps

Build T's first ECO added delay cells on the routed database. Its new nets
are timed there without wires, and an HB4xp67 put on ``rpt_ready`` read
115 ps at SS once extracted, where the repair had counted on about 60::

    routed: setup 78.0 ps, hold -56.2 ps
    after ECO: setup -10.9 ps, hold 9.7 ps
    rpt_ready (in)  ->  hold7915/Y (HB4xp67) 86.8  ->  hold5977/Y (HB4xp67) 115.0
        ->  u_report.u_port_gate.u_icg/ENA   slack -10.9 ps

Since commit ``1f078ac`` the ECO and the touch-up mend hold with BUFx2 as
before, and T's ECO and later stages were run again with that change.

Build T's second ECO added 398 BUFx2, and the touch-up 83 more. Its
sign-off run (``signoff run signoff/bfe_top.toml --only slack,clocks,
electrical,placement,power,goals,record,corners,parasitics,sdc -j 8``)
gave the figures below. The tile of T is release 1.0.1's, so the tile
column of C3 applies to it.

==============================  ==================  ==================  ==================
Figure                          C3 tile             A                   C (flow log)
==============================  ==================  ==================  ==================
Hold cells                      2,193               381                 374
Setup, SS                       +3.6 ps             -15.7 ps            -36.7 ps
Hold, SS / TT / FF              +10.2/+7.8/+3.5     +14.5/+15.1/+3.2    +20.6/+14.6/+8.6
Cell area                       8,317.2 um2         8,193.0 um2         --
Power, TT workload              10.38 mW            10.34 mW            --
Placed cells                    74,522              72,683              --
Port-register skew, SS          --                  11.6 ps             --
Clock-pin slew, TT              48.7 ps             43.8 ps             --
==============================  ==================  ==================  ==================

==============================  ==================  ==================
Figure                          C3 top              T
==============================  ==================  ==================
Hold cells                      7,817               1,762
of them HB4xp67                 0                   1,281
on pt_in                        2,711               578
on scan links                   about 1,700         46
on SRAM inputs                  740 to 1,839 (b)    248
Setup, SS                       +60.1 ps            +42.1 ps
Hold, SS / TT / FF              +8.8/+7.5/+6.7      +10.7/+13.7/+8.6
Cell area                       3,851.8 um2         3,453.0 um2
Placed cells                    25,410              19,369
Port-register skew, SS/TT/FF    44.8/32.0/24.0 ps   44.9/31.0/22.7 ps
Clock-pin slew, TT              47.1 ps             45.4 ps
Worst slew, SS                  314.8 ps            328.8 ps (fails)
==============================  ==================  ==================

(b) 740 by the hold cell's first sink on the global-route database, and
1,839 by the worst path's endpoint in ``hold_account_s12.rst``, which also
counts the cells that feed an SRAM input and a gate together.

T's one electrical miss is ``scan_out[4]``. The reordered pclk chain ends
127 um from its port, at x 472 um against the port's 345 um, and the
ECO's port buffer (BUFx4) stands beside the chain's end latch. The
touch-up's slew search listed the port but looked its net up by the
port's name, while the chain-end ports keep nets of their own
(``scan_chain_end_4``), so it never made that buffer stronger. Commits
``ee69d22`` and ``d56652c`` find the net through the port, and T's
touch-up was run again with them::

    slew round 0: 15 drivers over 305 ps, 15 made stronger
    scan_out[4] driver port_buffer_37758 BUFx6f_ASAP7_75t_L
    slew at scan_out[4]: 282.259796

The slew is the flow's own reading at SS on the touch-up's extraction.
Setup and hold after the second touch-up were as after the first (+59.1
ps and +8.5 ps in the flow). Sign-off's electrical check on the new final
files then passed at every corner and mode, with the worst slew 304.8 ps
at SS on ``_11566_/A`` and ``scan_out[4]`` at 276.8 ps at TT
(``runs/signoff/bfe_top_T2_electrical_s12.txt``). Its only failure was the
pending row for this pin, since taken out.
T's power (39.2 mW) counts the top's cells alone, since the tiles' own
sign-off runs were not beside it, so it does not compare with C3's
165.1 mW. The goals check found no report cycles, since the bench was not
among the checks run. The cell-area goals of both levels (8,237 and 3,567
um2) are met by A and T.

5 Open
======

- The tile's setup on the register-file clock-gate enables. The next
  change is to clock the tile's input registers early within the port
  window, which holds them 11.6 to 17.0 ps from the mean in A against
  50 ps. That gives the paths from ``ld_valid_q`` the time they lack and,
  by the account's figures, should take one of the two delay cells off
  each ``ld_data`` bit.
- ``scan_out[4]``: the reorder could end each chain at the group nearest
  its end pin, which would shorten the port's wire. Only the electrical
  check was run again on T after the touch-up's fix.
- A tile and a top of the new flow built together, with views committed
  and a whole release run. T was built on release 1.0.1's tile views,
  and its routing, DRC, LVS, IR drop, function, logic and levels checks
  were not run. C was not signed off.
- The unit pictures were not drawn again.
