.. ===========================================================================
.. top_clock_P15.rst : port branch, SRAM taps and leaf split of the top
.. ===========================================================================

=============================================
Port branch, SRAM taps and leaf split (P15)
=============================================

1 Cause
=======

Sign-off holds every register on a port path to within 50 ps of the mean
clock arrival over all of the top's registers, at SS, TT and FF. P14 missed
this by 111.5 ps at SS (``u_h_in.h_ready`` at 0.801 ns against a mean of
0.690 ns) and missed the 60 ps clock-pin slew at TT on 13 pins. Reading the
tree stage of P14 and of three trials on the T24 views gave four causes.

* The early branch's regions were 120 um squares that mixed port registers
  with other sinks, and the input registers were clocked 40 ps ahead of the
  rest by design.
* Taps near the middle of the strip needed up to 24 delay buffers, and
  taps at its ends almost none. A BUFx4 adds 27.3 ps at SS and 15.7 ps at
  FF (measured along a chain of 24 at the tree stage), a ratio of 1.74,
  while the wires and the tiles scale by about 1.45. Balanced on the mean
  of both corners, the middle taps came out up to 111 ps late at SS.
* The 120 um trunk and spine steps were timed with the M5 wire estimate,
  which makes the far taps slow. Routed, they came out early (the
  pass-through registers 80 ps below the mean at SS in P14).
* Each SRAM clock pin was hung on the nearest early leaf after the tree.
  One such leaf, with a 39 um wire to ``u_h_store.u_bank0`` and sinks
  beside tiles far apart, gave the 13 slew misses, and two ECO copies did
  not mend them.

2 Fix
=====

``flow/scripts/top_cts.tcl`` and ``flow/scripts/top_clock.tcl`` build the
early branch again.

* Port registers (those that ``port_register_names`` finds at every data
  port) get regions of their own, input registers apart from output
  registers. Regions are 60 um squares, and the trunk, H and spine have a
  buffer every 60 um.
* Taps are balanced by ``delay_count``, which takes the number of delay
  buffers whose largest weighted miss over the corners is least. The early
  branch is weighted 1.0 at SS and 0.25 at FF, where its spread is
  narrower. The input lead is 20 ps.
* Each SRAM clock pin is a tap of its own on the nearest spine node, built
  before the tree and balanced with the registers.
* After the tree, a leaf whose register clock pins exceed 45 ps at SS is
  split by location into groups of at most 30 um, before the balance.
* At global route (``flow/scripts/top_grt.tcl``) every early tap that is
  now early against the mean of the array interface registers gets delay
  buffers. The step that delays the tile rows by the tiles' lead over the
  top's mean named its taps ``clock_(west|east)_tiles*``, which matched no
  instance since the tree stage renamed them ``clock_pin_*``, so it had
  added nothing in P14. It now finds them, and fails if it does not.

The port branch is balanced to the same latency as the array interface,
with no step between them. Sign-off centres the port registers on the mean
of all 2,962 registers of ``clk``, of which 779 are port registers and 844
array interface registers. A step of D ps between the branch and the rest
moves the port registers about 0.74 D from that mean, so within the 50 ps
window, less half the branch's own spread of 30 to 40 ps, no step above
about 40 ps fits. The plan's short branch (review row R6) cannot meet the check
as sign-off counts it. The step of the first tree (``top_cts_first.rst``)
had cost over 8,900 hold buffers.

3 Trials and run
================

The trials ran ``place.tcl``, ``top_cts.tcl`` and ``top_grt.tcl`` on 6
threads in a scratch build folder on the T24 views. P15 is ``make top-gds
FLOW_THREADS=8`` on the views of T25, which are the same files as T24's.

=======  =====================================  =========================================================
Run      Change                                 Result at the tree stage, SS
=======  =====================================  =========================================================
trial 1  port regions, SRAM on a leaf's input   SRAMs at 447 to 865 ps, setup -504 ps, 8,191 hold buffers
trial 2  SRAM taps, minimax balance             port spread 72.4 ps, setup -503 ps (a)
trial 3  the same, exception by -through        port spread 72.4 ps, setup +5.7 ps
P15      SS weighting, 60 um steps, leaf split  port spread 37.3 ps, slew 44.2 ps at most
=======  =====================================  =========================================================

(a) The new scan stitch (``runs/top_scan_stitch_P15.rst``) first placed the
lockup latch at the last tile's pin, and the flow SDC's exception named
the tile pins with ``-from``, which OpenSTA refuses for a block's output
(STA-1554, "is not a valid start point").

The flow's own clock report (``build/bfe_top/5_cts.clock.rpt`` and
``6_grt.clock.rpt``) gives the late arrival at each group, without
derates, on placement and global-route estimates. Sign-off takes the
middle of early and late arrival on extracted wires, so its figures differ.

=============================  ===========  ===========  ===========  ===========
Figure                         P14, tree    P14, route   P15, tree    P15, route
=============================  ===========  ===========  ===========  ===========
Port registers, spread at SS   123.9 ps     161.4 ps     37.3 ps      40.0 ps
Widest from the mean, SS       --           --           34.7 ps      28.9 ps
Widest from the mean, FF       --           --           26.7 ps      19.1 ps
pclk registers, spread at SS   64.8 ps      89.5 ps      9.2 ps       15.3 ps
SRAM clock pins, spread at SS  75.5 ps      75.3 ps      15.0 ps      16.4 ps
Clock-pin slew, worst corner   --           --           44.2 ps      52.5 ps
Hold buffers at the stage      5,739        300          6,556        324
Setup, SS                      0.0 ps       -78.9 ps     +12.4 ps     +28.1 ps
Hold after repair, SS          +7.3 ps      +9.1 ps      +9.6 ps      +7.1 ps
=============================  ===========  ===========  ===========  ===========

Global route had no overflow. ``scripts/layout_report.tcl`` at global
route (SS, func, global-route estimates) passed, with the clock tree's
worst slew 229.1 ps at the root of one clock gate's tree, under the
library's 320 ps. At the tree stage, on placement estimates and the
platform's clock wire resistance, the same pin read 428.8 ps and the
report failed on it.

4 Routed and signed off
=======================

P15 was routed with no router violation and no global-route overflow. The
ECO split no clock leaf (P14: 11), since no register clock pin was over
60 ps at SS on the extracted wires.

``signoff run signoff/bfe_top.toml --record -j 8`` on P15
(``runs/signoff/bfe_top_P15.txt``) passed the clocks check in both modes,
with these figures for the port registers of ``clk`` and the clock pins.

=========================  =========================  ======================
Item (func)                P14                        P15
=========================  =========================  ======================
port_skew, SS              111.5 ps, 291 of 780 over  44.9 ps, 0 over
port_skew, TT              73.2 ps, 283 over          32.1 ps, 0 over
port_skew, FF              52.5 ps, 62 over           24.0 ps, 0 over
port_skew, pclk, SS        8.7 ps                     9.5 ps
Clock-pin slew, TT         98.0 ps, 13 pins over      48.5 ps, 0 over
Mean arrival of clk, SS    0.690 ns                   0.744 ns
=========================  =========================  ======================

The widest port register at every corner is now an input register of the
west pass-through (``u_passthru.u_west.q[121]``, 44.9 ps before the mean at
SS), 20 ps of which is the input lead. The shift mode's window is 500 ps,
and its widest, the chain 0 lockup latch, is 134.7 ps late at SS.

Hold buffers, by stage:

==============  ======  ======
Stage           P14     P15
==============  ======  ======
Clock tree      5,739   6,556
Global route    300     324
ECO             801     932
Touch-up        8       1
Total           6,848   7,813
==============  ======  ======

The count rose by 965. Most of the tree stage's buffers sit on scan links
(``scan_en`` is free in the flow SDC), whose launch and capture clocks part
at the spine, and the finer regions part more of them there. The insertion
delay of ``clk`` rose by about 54 ps at SS with the 60 um steps.

5 Not checked
=============

The tree was judged on one weighting (SS 1.0, FF 0.25) and one input lead
(20 ps). The port skew at SS leaves 5.1 ps, so a lead of 10 ps or less
would widen the margin at the cost of more hold buffers on the input ports.
This was not tried.
