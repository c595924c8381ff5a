.. ===========================================================================
.. tile_cts_clock_gates.rst : tile clock tree and its clock gates
.. ===========================================================================

=================================
Tile clock tree and clock gates
=================================

1 Cause
=======

The tile's views were written from a stock tree built in the view session
(``flow/scripts/tile_abstract.tcl``), which gave a shortest period of
1,213 ps at SS on the current placement (T8)::

    clk period_min = 1213.17 fmax = 824.28

Every one of the worst paths ends on the enable of a register file clock
gate. The launching register sits on the free branch and the gate's clock
pin on a short branch of its own, so the gate is clocked 148 ps earlier::

    285.4 ^ ld_valid_q$_DFF_P_/CLK (SDFHx3_ASAP7_75t_SL)
   1264.4 ^ u_regfile/g_entry[25].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
   1137.6 ^ u_regfile/g_entry[25].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
   -213.2   slack (VIOLATED)

Three things add up to the 213 ps:

- A clock gate is clocked ahead of its own flops by its delay and the
  gated sub-tree below it (two BUFx12 levels), about 75 to 90 ps. With ideal
  clocks this costs nothing, so placement closed these enable paths with
  1.2 ps to spare.
- The tree builder puts the 32 gates on a separate tree for non-register
  sinks and balances it against the free branch only by its own estimate.
  The earliest gated flops came out at 209 ps, against up to 285 ps on the
  free branch.
- The tree builder moves each gate to the middle of its 32 flops, up to
  40 um from the decoder that drives its enable. The last NAND3x1 of the
  decoder then drives 8.3 fF instead of 0.7 fF, and its delay grows from
  28 ps to 71 ps.

The free branch itself has six buffer levels at the platform's clock wire
estimate of 51 ohm/um, and the port registers at the south edge are clocked
late, which shows as 73 ps of hold miss at the data ports.

2 Fix
=====

``flow/scripts/tile_cts.tcl`` (``make tile-cts``) builds the tree on the
placed tile as follows:

- Clock wires are estimated at M5's resistance (``set_wire_rc -clock -layer
  M5``), and the tree uses BUFx12 only, with sink clusters of up to 30 flops
  within 60 um. The free branch then has four buffer levels.
- The 32 clock gates are held where placement put them while the tree is
  built, so their enable nets stay short. The tree builder's own balancing
  then adds 12 delay buffers, two of them ahead of the free branch and the
  rest in the gated branches.
- The median clock arrival of the gated flops is compared with that of the
  free flops at SS, and buffers are added at the root of the gated branch
  while it leads by more than half a buffer delay. In this run the gated
  branch was 7.1 ps behind, so none was added.
- The SDC is read again with the tree marked as built, so that the port
  delays refer to the mean register arrival, and timing is repaired for
  setup and then for hold (10 ps margin, LVT buffers) at SS and FF in one
  session.

The first run (T9) stopped in the tree builder, which took its dummy load
cell from the FF libraries that have no physical master in a two-corner
session::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx6p67_ASAP7_75t_L.

Dummy loads are now left out (``-dont_use_dummy_load``).

Before repair the trees compare as follows, all at SS on placement
estimates of the wires. These trees were built in sessions with the SS
libraries only, and with dummy loads.

==================================  ===========  ===========  ==============  ==============
Tree (SS, before repair)            WNS (ps)     TNS (ns)     Register        Gate clock
                                                              latency (ps)    pins (ps)
==================================  ===========  ===========  ==============  ==============
Stock, view session                 -213.2       -20.5        209 to 285      137
M5 estimate, BUFx12                 -211.8       -14.2        192 to 268      116
and clusters of 30                  -201.6       -19.2        189 to 272      133 to 161
and gates held in place             -181.9       -9.6         236 to 314      134 to 212
==================================  ===========  ===========  ==============  ==============

Repair then closed setup with 76 buffers and 395 resized cells (308 of them
a Vt swap), and hold with 1,744 buffers (+1.6% area)::

    final |  1 |  395 |  76 |  1 |  83 | +0.1% |  0.196 |  0.0 |  0.0 |  0 | ...
    [INFO RSZ-0032] Inserted 1744 hold buffers.

3 Results
=========

The figures of the stage (run T10, ``build/bfe_tile/5_cts.rpt``) are given
in the table against the stock tree (T8's placement with the view session's
tree, no repair after the tree). The stage adds 2,098 cells (73,626 in all),
its cell area is 8,286 um2 (53.8%) and 1.1% of its cells are SLVT. It takes
about 140 s on 8 threads.

==========================  ==================  ==================
Figure                      Stock tree          T10
==========================  ==================  ==================
Setup WNS, SS               -213.2 ps           +1.0 ps
Setup TNS, SS               -20.5 ns            0
Hold WNS, SS                -72.6 ps            +13.8 ps
Setup WNS, FF               +214.0 ps           +216.4 ps
Hold WNS, FF                -53.2 ps            +9.2 ps
Register latency, SS        209 to 285 ps       234 to 306 ps
Register latency, FF        126 to 186 ps       133 to 188 ps
Skew, SS (rise)             76.2 ps             71.3 ps
Skew, FF (rise)             60.0 ps             55.8 ps
==========================  ==================  ==================

4 Not checked
=============

The skew between registers is still about 70 ps at SS (234 to 306 ps), and
timing repair covers it with Vt swaps and buffers. The port registers have
not been checked against sign-off's port skew window around the mean
arrival. The tile's views have not been written again from this tree.
