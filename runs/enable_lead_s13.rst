.. ===========================================================================
.. enable_lead_s13.rst : run record, setup of the tile's clock-gate enables
.. ===========================================================================

==============================================
Setup of the tile's register-file clock gates
==============================================

1 Cause
=======

Tile candidate A (``hold_recovery_s12.rst``) missed setup at SS by 15.7 ps
in sign-off, on the enables of the register file's 32 clock gates
launched by ``ld_valid_q``. Sign-off's worst path of A reads::

    289.5 ^ ld_valid_q$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)        leaf 81 of clk_regs
    ...   (19 cells of load and write decode, 781 ps)
   1070.4 ^ u_regfile/g_entry[10].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
   1131.4 ^ u_regfile/g_entry[10].u_gate/u_icg/CLK              leaf 5 of clk
    -30.0     clock uncertainty
    -46.7     library setup time
    -15.7     slack (VIOLATED)

Each clock gate is clocked at the root of its branch, at 1,131 ps, while
the registers that launch its enable are clocked at the leaves, 158 ps
later in the cycle: the gate's own delay into its branch (63 ps, with a
118 ps slew on the wire to the branch's first buffer), the branch's two
buffers (93 ps) and the leaf wire. An enable path therefore has about
160 ps less of the cycle than a path between registers. Of the 32 enables,
27 had their worst path from ``ld_valid_q`` and one from
``u_seq/stage_kind[10][3]`` (-0.4 ps), and paths from
``u_seq/stage_kind[10][*]``, ``u_load/state[2]``, ``u_load/state[4]`` and
``u_load/step[1]`` lay within 35 ps of the limit. The inputs of these
registers have slack to spare at SS: ``ld_valid`` 144 ps, the others over
600 ps (a session on A's final database with its SPEF).

The cells on these paths were at their largest sizes and fastest Vt where
the kit has them (``OAI21x1``, ``AND4x1``), and the ECO and touch-up repair
setup by sizing and Vt alone. A's slack went from +0.3 ps after the tree
to -14.3 ps at global route, -26.6 ps routed, and -15.1 ps after the ECO.

2 Changes
=========

- ``flow/scripts/enable_lead.tcl`` (commits ``8296e9f``, ``b05b7f6``), run
  at the tree stage after the gated-branch delay: every register that
  launches a path into the register file's gated branch (the gates'
  enables and the entries' data pins) and whose worst path lies within
  40 ps of its limit is clocked earlier, as useful skew set by hand. A
  register stays where its own inputs would keep less than 60 ps, or
  where, on a port path, its clock would run more than 45 ps ahead of the
  mean register arrival at SS (sign-off allows 50 ps). The first version
  joined the registers to their leaf buffer's input net; in trial D1 that
  gave ``ld_valid_q`` a clock slew of 103.8 ps at SS and 24 ps of lead at
  global route, since the pin hung on a long wire. The second version
  drives each group of registers with new BUFx12 cells on the parent
  buffer's input net, and takes the first of four arrangements that gives
  10 to 60 ps of lead with at most 55 ps of clock slew at SS and keeps the
  port window: one buffer beside the parent buffer, two there in a row,
  the first and a second at the registers, or one at the registers on the
  parent net.
- ``flow/scripts/tile_cts.tcl`` (commit ``e89e6ac``): the gated branch is
  delayed until its median arrival at SS lies within half a buffer of
  25 ps after the free branch's (``gated_lag``), which gives every enable
  one buffer of the cycle and takes it from the register file's read paths
  (75 ps of slack in A). The step's test for the gated branch took the free
  branch's delay buffers too, since it went by name, so a buffer inserted
  there delayed both branches; it now takes the clock port's load from
  which a clock gate is reached.
- ``flow/scripts/port_hold.tcl``, called by the touch-up (section 5).

3 Builds
========

Every build below started from A's placed database (stages 1 to 4 were
copies of A's files, whose stamps matched) and ran the flow from the tree
stage on 8 threads, in a snapshot of the working tree of its commit.

Setup at SS in ps, from the stage reports and logs of each build.

=======  =========  ======  ======  ======  ======  ========  ===============
Build    Commit     Tree    Global  Routed  ECO     Touch-up  Sign-off
=======  =========  ======  ======  ======  ======  ========  ===============
A        ab74f7e    +0.3    -14.3   -26.6   -15.1   -15.7     -15.7
D1       8296e9f    --      -5.9    --      --      --        (stopped)
D        b05b7f6    +1.2    -5.0    -28.5   -14.5   -6.0      -6.0 (a)
E        b05b7f6    equal to D in every file (section 4)
F        0b7dd7e    +0.5    -1.7    -18.9   -8.2    +5.9      +5.9 (b)
G        c34a152    +20.1   +4.5    +3.0    +3.0    +13.0     (c)
=======  =========  ======  ======  ======  ======  ========  ===============

(a) ``signoff run signoff/bfe_tile.toml --only timing`` on D's final
files: setup -6.0 ps at SS on ``ld_valid_q`` to
``u_regfile/g_entry[25].u_gate/u_icg/ENA``, and hold -4.3 ps at FF on
``cfg_threshold[12]`` to ``threshold_q[12]`` (13 endpoints), section 5.
Clocks, electrical, parasitics, corners, constrained, exceptions and sdc
passed.

(b) Section 6.

(c) Not run; the session ended after G's touch-up (section 6).

In D the 16 led registers took 35.0 to 55.4 ps of lead at the tree
stage (``ld_valid_q`` 35.0 ps by two buffers in a row, with 50.2 ps of
clock slew at SS), and in D's final database ``ld_valid_q`` is clocked at
261.7 ps against A's 289.5 ps, with 46.2 ps of slew at its pin. D's
touch-up repaired the routed tile from -14.5 ps to +5.7 ps on its own
estimate, and the routed result was -6.0 ps. A second touch-up run on D's
touched-up database (trial T2) found only two cells to change.

4 Repeatability
===============

D and E are two builds of commit ``b05b7f6`` that ran side by side from
the same placed database. Every file that ``scripts/stage_checksums.sh``
lists is equal, from ``5_cts_legal.odb`` to the GDS and the three Liberty
views and LEF (``repeatability_s13/bfe_tile_checksums_D_E.txt``, the
script's output). The 511-byte difference of the name tables in
``6_grt.odb`` that one run of four gave in session 12
(``tile_repeatability_s12.rst``) did not appear.

5 Port inputs at FF
===================

Sign-off failed D's hold at FF on 13 port inputs, while the flow's
touch-up read +9.6 ps there. The port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival``). With SS, TT and FF
in one session, that register is the one nearest the mean at all three
(``threshold_q[10]``), while sign-off, one corner at a time, takes the one
nearest the mean at FF alone (``ld_data_q[32]``). A session on D's final
database gives the session's register 14.8 ps after sign-off's at FF,
12.1 ps at TT and 7.4 ps at SS, so the flow saw the inputs arrive that
much later and their hold that much better. The ECO had also split the
clock leaf of ``threshold_q[*]`` (66.0 ps of slew at SS), which clocked
those registers 38 ps after the reference at FF.

``flow/scripts/port_hold.tcl`` (``mend_port_hold``), run in the touch-up
after its hold repair, takes each corner's offset from the session's own
timing and gives each register input behind a data port the BUFx2 cells
that it needs to meet the touch-up's 5 ps margin once the offset is taken
off its slack. On D's ECO database (trial TP) it found offsets of 7.1,
11.9 and 14.6 ps and added 16 cells on 13 of the 150 port register
inputs.

6 Candidates F and G
====================

F adds the gated lag (``e89e6ac``) and the touch-up's port hold
(``0b7dd7e``) to D. Its gated branch moved from 7.1 ps to 30.8 ps after
the free branch at the tree stage. After the ECO it read -8.2 ps of setup
and -20.3 ps of hold; the touch-up changed 88 cells and routed 188 nets
again, and read +5.9 ps of setup and +10.4/+16.1/+8.8 ps of hold at
SS/TT/FF. Its port hold found the session's reference register clocked
before sign-off's at every corner and added no cell. F's final database
has 429 hold cells (374 HB4xp67, 55 BUFx2; A 381, C3 2,193) and 16 lead
buffers.

``signoff run signoff/bfe_tile.toml --only timing`` on F
(``runs/signoff/bfe_tile_F_timing_s13.txt``): setup +5.9 ps at SS, now on
``u_load/shift[1]`` to ``u_drain/value_by_index[35]``, no longer on an
enable; hold +10.4/+16.1/+9.9 ps at SS/TT/FF; the slack check failed only
on its pending row (``bfe_tile:slack``), which no longer had a miss under
it. Clocks passed: port-register skew 43.8/30.0/22.1 ps at SS/TT/FF against
50 ps, the earliest now ``ld_valid_q`` (A 11.6/14.7/17.0 ps), and clock-pin
slew 45.3 ps at TT (A 43.8 ps). Electrical, parasitics, corners,
constrained, exceptions and sdc passed. The other checks (function,
logic, layout, power, rebuilt, record) were not run on F.

G adds the 20 ps setup margin at the tree and global-route stages
(``c34a152``), the flow of ``main``. It read +20.1 ps after the tree,
+4.5 ps at global route (worst on ``u_seq/stage_kind[10][2]`` into the
register file), and +3.0 ps routed, against F's -18.9 ps there; the
ECO's sizing read +5.3 ps before its re-route, and after it +3.0 ps of
setup and -21.1 ps of hold (F: -8.2 and -20.3 ps, which F's touch-up
mended). G's touch-up changed 66 cells, added no port-hold cell, and read
+13.0 ps of setup and +25.2/+15.2/+7.8 ps of hold at SS/TT/FF. The session
ended there, so G has no final files, views or sign-off.

7 Not checked
=============

D, E, F and G started from A's placed database; their synthesis,
floorplan, grid, scan and placement stages were not run again (their
stamps matched A's). F's port-register skew of 43.8 ps at SS leaves
6.2 ps of the window, the cost of ``ld_valid_q``'s lead. A top build on
D's views (TD) read +70.2 ps of setup and -40.4 ps of hold routed, before
its ECO's repair, and was in its ECO when the session ended, so the touch-up's
port hold was not run at the top, and no top was built on F or G. F and G
were not built twice, and no whole sign-off run was made on D, F or G.
