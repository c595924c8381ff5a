.. ===========================================================================
.. recovery_1_1.rst : run record, hold-cell recovery of release 1.1
.. ===========================================================================

=================================
Hold-cell recovery of release 1.1
=================================

1 Result
========

Release 1.0.1 (run C3) carried 2,193 hold buffers in each tile and 7,817
in the top, 34,133 over the chip, all BUFx2. The flow of release 1.1
builds the same RTL (commit ``c0501ef``) under the same limits,
constraints and port budgets with 432 hold cells a tile and 1,804 at the
top, 6,988 over the chip. The figures of 1.1 in this record come from
candidate J (one ``make signoff FLOW_THREADS=8`` from an empty
``build/`` at commit ``6593c30``, ``candidate_J_s15.rst``) and, for the
top, J2 (J's build through the port-window session of ``6495bd4``),
whose files the release run C4 of ``80aedd7`` repeats byte for byte at
both levels. C4 has not ended, so none of them is yet a release figure.

2 Causes and fixes
==================

The account of C3 (``hold_account_s12.rst``) sorts every hold buffer by
the path it repairs and the stage that inserted it, with the clock
arrivals, the common point, the derated part and the hold requirement of
each class. Four causes gave most of the count.

- The flow's dont-use list bars the ``*xp*`` family, and with it the
  kit's delay cells HB1xp67 to HB4xp67, so every repair was built of
  BUFx2 at about 9.5 ps a cell at FF. The hold repair now frees the four
  delay cells for itself alone (``repair_hold`` in
  ``flow/scripts/setup.tcl``). HB4xp67 gives 37.6 ps at FF in 1.4 times
  a BUFx2's area. The ECO and the touch-up stay with BUFx2, since a delay
  cell put on a routed net read twice its estimate once extracted
  (``hold_recovery_s12.rst`` 4).
- The chains were stitched at placement by location, so links joined
  flops on different gates and leaves (893 of the tile's 1,273 link
  buffers lay between register-file flops). The chains of both levels are
  now ordered along the built tree before the first repair
  (``flow/scripts/scan_reorder.tcl``, ``scan_reorder_s12.rst``).
- The tree stage repaired hold on placement estimates, and no later stage
  took back what the routed design no longer needed. Recovery ahead of
  the hold repairs of global route and the ECO
  (``flow/scripts/hold_recovery.tcl``) now removes each hold cell whose
  delay the worst path through it can spare above the stage's margin.
- Port inputs are budgeted with a min input delay of 0 at the mean clock
  arrival, and OpenSTA credits no reconvergence pessimism between the
  reference register's clock path and the capture register's. With
  BUFx2, ``pt_in`` took 9.4 cells a bit. With the delay cells it takes
  2.0.

Three flow errors found on the way were mended as well: the port-input
hold of the touch-up is now read against sign-off's reference register at
each corner alone (``flow/scripts/port_hold.tcl``), the touch-up reads
slew again after its routing (``slew_s14.rst``), and a session before the
top's final stage brings late port registers back within the port window
on extracted parasitics (``flow/scripts/port_window.tcl``,
``candidate_J_s15.rst`` 6). The tile's setup on the register-file enables
is held by the enable lead (``enable_lead_s13.rst``).

3 Hold cells by class
=====================

The classes below are those of the account script
(``scripts/hold_account.tcl``), by the worst path through each cell. C3's
counts are from ``hold_account_s12.rst`` 3 and J's from
``hold_account_s15/``.

===================================================  =======  =======
Class (tile, one instance)                           C3       J
===================================================  =======  =======
Scan links between registers and from ``scan_in``    1,273    104
``ld_data`` to its input registers                   775      259
``cfg_threshold`` to its input registers             109      58
Other input ports                                    36       11
Total                                                2,193    432
Area                                                 159.9    42.3 um2
===================================================  =======  =======

===================================================  =======  =======
Class (top)                                          C3       J
===================================================  =======  =======
``pt_in`` to the first pass-through stage            2,711    579
``h_data``, ``h_last``, ``h_valid`` to ``u_h_in``    803      147
``rpt_ready`` to ``u_report``                        7        2
SRAM inputs                                          1,839    554
Scan links between registers and from ports          1,710    67
Data, register to register                           746      455
Total                                                7,816    1,804
Area                                                 569.8    169.8 um2
===================================================  =======  =======

C3's top total is that of ``7_eco``, and its touch-up added one more.
The tile's ``ld_data`` class is now the largest in the chip (12 x 259 =
3,108 cells). Its 128 registers lie on other leaves than the reference
register, 36.6 ps later at FF, and need 49.1 ps of input delay, which one
HB4xp67 (37.6 ps) does not reach, so each bit takes two. Clocking those
registers one buffer early took one off each bit at the tree stage, but
the global route's hold repair put it back (``probes_s16/input_lead.rst``).

4 Trials
========

Each idea was judged at the tree stage or at global route before a
whole build (``hold_recovery_s12.rst`` 3, ``enable_lead_s13.rst``,
``slew_s14.rst``). Hold cells at global route:

===========  ===========================================  ======  ======
Trial        Change                                       Tile    Top
===========  ===========================================  ======  ======
rebuild      none (equal to C3)                           2,070   6,880
HB           delay cells at the tree and global route     1,022   --
R1           recovery and delay cells at global route     1,641   5,269
R2           delay cells at both stages, recovery         906     1,888
A            R2 with the chains along the tree            389     --
===========  ===========================================  ======  ======

The whole builds that followed, with their setup at SS on sign-off's
reading or, where no sign-off ran, the touch-up's:

=====  ========  =====================================  ===========  ==========
Build  Commit    Change                                 Tile setup   Top setup
=====  ========  =====================================  ===========  ==========
A      ab74f7e   R2 and the chains along the tree       -15.7 ps     --
C      1f078ac   A with a setup margin at global route  -36.7 ps     --
T      1f078ac   the top on release 1.0.1's tile        --           +42.1 ps
D, E   b05b7f6   the enable lead                        -6.0 ps      --
F      0b7dd7e   gated-branch lag, port hold            +5.9 ps      --
G, H   c34a152   20 ps setup margin, slew pass          +13.3 ps     --
J      6593c30   both levels from an empty build        +13.3 ps     +84.7 ps
J2     6495bd4   J's top through the port window        --           +84.7 ps
=====  ========  =====================================  ===========  ==========

5 Before and after
==================

Sign-off's figures of C3 against J (tile) and J2 (top, from its release
sign-off of session 16). Power is at TT on
the workload, the top's with the tiles. Cell area is without fill.

==================================  ==================  ==================  ==================  ==================
Figure                              C3 tile             J tile              C3 top              J2 top
==================================  ==================  ==================  ==================  ==================
Placed cells                        74,522              72,687              25,410              19,388
Cell area                           8,317.2 um2         8,189.0 um2         3,851.8 um2         3,449.3 um2
Power                               10.38 mW            10.40 mW            165.1 mW            164.0 mW    
Hold cells                          2,193               432                 7,817               1,804
Setup at SS                         +3.6 ps             +13.3 ps            +60.1 ps            +84.7 ps
Hold at SS / TT / FF                +10.2 / +7.8 /      +25.2 / +15.3 /     +8.8 / +7.5 /       +7.1 / +9.4 /
                                    +3.5 ps             +9.5 ps             +6.7 ps             +5.2 ps
Port-register skew, SS / TT / FF    --                  42.5 / 28.9 /       44.8 / 32.0 /       38.9 / 22.8 /
                                                        21.1 ps             24.0 ps             17.7 ps
Clock-pin slew at TT                48.7 ps             49.1 ps             47.1 ps             52.9 ps
Worst slew at SS                    312.1 ps            303.2 ps            314.8 ps            317.4 ps
Static drop                         0.186%              0.226%              1.456%              1.458%    
Wire                                --                  379,650 um          747,414 um          739,005 um    
==================================  ==================  ==================  ==================  ==================

Over the chip, placed cells fell from 919,674 to 891,632 and cell area
from 103,658 to 101,717 um2. The tile's power rose by 0.2% although it
has 1,761 fewer hold cells. Its switching and internal power at TT were
not compared class by class, so the cause is not known. The top reads
its hold at SS and FF 1.7 and 1.5 ps lower than C3, its clock-pin slew
5.8 ps higher and its worst slew 2.6 ps higher. Their causes are in
``probes_s16/slew_trace.rst``: a leaf of ``u_bcast`` that spans 54 um,
a flop output on 83 um of wire that the touch-up's second slew pass
leaves because it is under the limit, and hold repair that stops above
its 5 ps margin. All lie within the record check's band and the limits.

6 Not done or not checked
=========================

- No release run of 1.1 has ended, so every figure of 1.1 above is a
  candidate's. The release run C4 (``clean_signoff_C4.rst``) repeats J's
  tile and J2's top in every saved file, and J2's top passed sign-off
  with the release bars in session 16
  (``signoff/bfe_top_J2_release_s16.txt``).
- The early clocking of the tile's ``ld_data`` registers (section 3) was
  tried at the tree stage and lost its gain at global route
  (``probes_s16/input_lead.rst``); it is not in the flow.
- The tile's power rise was not traced.
