.. ===========================================================================
.. slew_trace.rst : causes of the top's slew and hold figures in J2
.. ===========================================================================

=====================================================
Top clock-pin slew, worst slew and hold of J2, traced
=====================================================

1 Run
=====

Against C3, candidate J's top read its clock-pin slew 5.8 ps higher
(52.9 ps at TT), its worst slew 2.6 ps higher (317.4 ps at SS) and its
hold at SS and FF 1.7 and 1.5 ps lower (+7.1 and +5.2 ps). J2 has J's
placement, tree and wires, so ``slew_trace.tcl`` was run on J2's final
database and SPEF (commit ``e47420f``, 2 threads, one session at TT and
one at SS) to find the pins and nets behind the first figures and the
worst hold path at SS. Its output is in ``slew_trace_TT.txt`` and
``slew_trace_SS.txt``. C3's databases are not on this machine, so the
same pins in C3 were not read, and each cause is that of J2's figure.

2 Clock-pin slew
================

The worst clock pin is the last of 11 registers on one leaf of
``u_bcast``'s column 3. Eight of them sit within 7 um of the leaf buffer,
and three stand 46 to 54 um west of it on the same row, so the leaf
carries 12.5 fF of wire::

    pin u_bcast.g_column[3].column_data[35]$_DFF_P_/CLK slew 52.9 ps
      net clknet_4_9__leaf_clock_gate_driver4_out5168: 11 loads,
      driver clkbuf_4_9__f_clock_gate_driver4_out5168/Y (BUFx12_ASAP7_75t_L)
     Wire capacitance: 12.5
     clkbuf_4_9__f_clock_gate_driver4_out5168/Y ... (505, 243)
     u_bcast.g_column[3].column_data[35]$_DFF_P_/CLK ... (450, 243)

The figure follows from the tree builder's clustering of that leaf, not
from the hold work. It stays 7.1 ps inside the 60 ps limit.

3 Worst slew
============

The worst pin at SS is an INVx3 input 83 um from its driver, the QN of
an SDFHx1 in ``u_bcast``'s column 0, which also drives its scan
neighbour's SI::

    pin _12239_/A slew 317.4 ps
      net _02529_: 2 loads, driver u_bcast.g_column[0].column_data[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     Wire capacitance: 21.1-21.1
     _12239_/A input (INVx3_ASAP7_75t_L) 1.2-1.7 (89, 244)
     u_bcast.g_column[0].column_data[106]$_DFF_P_/SI input (SDFHx1_ASAP7_75t_L) 0.5-0.6 (172, 244)

The touch-up makes drivers over 305 ps stronger before its routing, and
after its routing only those over the 320 ps limit (J's
``7_touchup.log``: "slew after routing, pass 1: 0 pins over 320 ps").
A pin that its final routing takes between 305 and 320 ps therefore
stays as it is. No margin is kept in the second pass, and none was
added for release 1.1.

4 Hold
======

The worst hold path at SS runs inside ``u_drain``, from a register on
the east interface branch to one on the early branch. The two clock
paths part at the root buffer, so 4.3 ps of reconvergence pessimism is
credited on 773 ps of latency::

     637.2 ^ u_drain.column_data[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     783.4   data arrival time
     773.5 ^ u_drain.capture_data[14]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       8.0 781.5   clock uncertainty
      -4.3 777.2   clock reconvergence pessimism
                 7.1   slack (MET)

The ECO and the touch-up repair hold to a 5 ps margin, and J's touch-up
started at +5.5 ps ("before: setup 88.8 ps, hold 5.5 ps") and found no
path to mend. The top's worst hold at SS (+7.1 ps), TT (+9.4 ps) and FF
(+5.2 ps) is where the repair stopped above that margin, as C3's
(+8.8, +7.5, +6.7 ps) was. The differences of 1.5 to 1.7 ps lie within
the repair's stopping point and the record check's band of 20 ps.
