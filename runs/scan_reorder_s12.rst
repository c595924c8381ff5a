.. ===========================================================================
.. scan_reorder_s12.rst : scan chains reordered along the clock tree
.. ===========================================================================

==========================================
Scan chains reordered along the clock tree
==========================================

1 Cause
=======

The chains are stitched at placement, before the tree exists, by location
alone. Each of the tile's four chains snakes up and down one vertical strip,
so a link often joins flops of two register-file entries, which sit behind
different clock gates and different leaves of the tree. The flow SDC leaves
``scan_en`` free, so every SI path is repaired for hold at the functional
clock, and a link between leaves pays for their skew and for the on-chip
variation of the clock path that the two flops do not share.

The rebuild of release 1.0.1 (commit ``c6c8ff5``, 8 threads) shows this in
its tree stage. Of the tile's 1,735 hold buffers in ``5_cts.odb``, 808 drive
SI pins, 548 of them between register-file flops, and at the top 1,058 of
6,556 drive SI pins and another 346 drive SI and D pins together::

    [INFO RSZ-0032] Inserted 1744 hold buffers.      (tile)
    [INFO RSZ-0032] Inserted 6556 hold buffers.      (top)

On the tile's tree before repair, the 2,234 links within one leaf all had at
least 11.7 ps of hold slack, above the 10 ps margin of the repair. Of the
1,261 links between leaves, 619 were below it. Their slack fell by about
1.1 ps for each ps by which the second flop is clocked later (at FF), and
by about 0.07 ps for each ps of clock path that the two flops do not share.
A link between two clock gates therefore starts about one hold buffer worse
off than a link between two leaves of one gate.

2 Fix
=====

``flow/scripts/scan_reorder.tcl`` reorders every chain that ends in a latch
named ``scan_lockup_<chain>``, on the built tree and before any timing
repair. For each chain it keeps the flops, the head net and the end latch,
and does the following:

- The flops are grouped by clock leaf (the net at CLK). A synchronizer's
  second stage is taken out and put back right behind its first stage, so
  no chain ends on a first stage.
- The hold need of a link between two leaves is estimated from their FF
  arrivals and the arrival where their clock paths part. The spare of a
  link at equal arrival is measured as the median over the links between
  leaves of the chains as stitched (6.3 ps in the tile, 10.5 ps at the top).
- The groups are put in a U through their centres, as at placement, and
  the order is then improved by moving one to three neighbouring groups,
  either way round, to where the sum of link wire (20 um for one buffer)
  and estimated hold buffers is least. Within a group the flops follow a
  snake sized to the group's spread, entered from the nearest end.
- The SI pins and the end latch's D are connected again, and buffers left
  without loads are removed.
- Where STA on the new links still shows more than 18 ps of hold need on a
  link (three BUFx2 of 9 ps), a DLLx1 lockup latch named
  ``scan_lockup_<chain>_<n>`` is put in, clocked from the first flop's leaf
  and placed beside it.
- Every chain is traced again from its end latch. The run stops if a
  chain's flop count changed, if a flop is on a chain twice, or if the
  chains do not hold every scan flop exactly once.

At the top the new links between the tile rows run up to 190 um, and a QN
that drives one beside its functional loads broke the slew limit, as the
stitched links did before placement's repair, so the top's trials ran
``repair_design`` after the reorder.

The trials ran copies of the tree stage of commit ``c6c8ff5`` with these
lines added, which ``tile_cts.tcl`` holds since commit ``ab74f7e`` and
``top_cts.tcl`` since the commit of this record. After ``source
flow/scripts/corners.tcl`` (tile) or ``source flow/scripts/top_clock.tcl``
(top)::

    source flow/scripts/scan_stitch.tcl
    source flow/scripts/scan_reorder.tcl

and as a new section ahead of "Port budgets on the built tree", so that the
SDC read there counts the new latches in the mean register arrival::

    # ----------------------------------------------------------------------------
    # Scan chains along the tree
    # ----------------------------------------------------------------------------
    reorder_scan_chains

with, at the top only::

    set slvt [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_design
    unset_dont_use $slvt

The tile's input list in ``flow/route.mk`` names both sourced scripts
(``SCAN_ORDER``), so that a change to either builds the tree again, and
the top's list does the same.

3 Trials
========

Every trial started from a copy of the rebuild's ``4_place.odb`` and ran
the tree stage with ``FLOW_BUILD`` pointing at a folder of its own, on 4
threads. The baseline figures are from the rebuild's own ``5_cts`` and
``6_grt`` files. In the tile, R1 called the reorder after the SDC was read
again on the built tree, and R2 before it (the lines above). At the top, R1
called it after that read without ``repair_design``, R2 added
``repair_design``, and R3 had all the lines above. R1 to R3 ran an earlier
state of the script that differs only in its printed table. R4 ran R3 again
with the final script and gave a byte-identical ``5_cts.odb``. The command was, for example::

    env FLOW_LEVEL=bfe_top FLOW_BUILD=<trial folder> FLOW_TILE_VIEWS=views \
        openroad -no_init -no_splash -exit -threads 4 -log <trial folder>/5_cts.log <trial copy of top_cts.tcl>

followed at the top by ``flow/scripts/top_cts_mirror.tcl`` in the same
way. The hold cells are the instances named ``hold*``, sorted by the pins
they drive.

The reorder printed for the tile (trial N1 of section 4, the same tree as
R2) and for the top (R4)::

    chain  flops leaves   leaf crossings   gate crossings   link wire (um)  hold pins short   hold need (ps) latches
    0        874     80     327 -> 79        184 -> 39       1759 -> 2711      184 -> 20       1393 -> 108         3
    1        875     84     319 -> 83        134 -> 42       1768 -> 2423      147 -> 20       1144 -> 122         4
    2        875     84     381 -> 83        222 -> 35       2212 -> 2708      213 -> 23       1704 -> 144         2
    3        875     43     234 -> 42         31 -> 7        2062 -> 2315       75 -> 12        469 -> 62          0

    chain  flops leaves   leaf crossings   gate crossings   link wire (um)  hold pins short   hold need (ps) latches
    0        737    101     377 -> 100        82 -> 8        1476 -> 2089       69 -> 4        1698 -> 36          6
    1        738    117     357 -> 116       119 -> 12       5655 -> 4040      135 -> 11       3830 -> 97         15
    2        738     81     407 -> 80        266 -> 10       1747 -> 2347      271 -> 8        5202 -> 89          2
    3        743     86     438 -> 89         20 -> 2        2074 -> 2234       40 -> 3        1820 -> 20          7
    4        125     16      61 -> 22          0 -> 0         333 -> 366         1 -> 0           2 -> 0           0

Chains 0 to 3 of the top count the top's flops only. The top's crossings
exceed its groups where a second stage sits on another leaf than its first.
Chain lengths are unchanged at both levels.

The tile's tree stage compares as follows.

=====================================  ==============  ==============
Tile, tree stage (``5_cts``)           Baseline        R2
=====================================  ==============  ==============
Hold buffers inserted (RSZ-0032)       1,744           1,038
Hold cells in the database             1,735           1,025
Driving SI pins                        808             104
of which between register-file flops   548             67
Driving D pins                         920             921
Lockup latches                         4               13
Setup WNS, SS / FF                     +1.0 / +216.4   +0.7 / +215.2
Hold WNS, SS / FF                      +13.8 / +9.2    +28.1 / +9.5
Setup repair, buffers / resized        76 / 395        68 / 327
=====================================  ==============  ==============

R1 gave 1,037 hold buffers, and the same setup and hold to 0.1 ps. Setup
repair started from -196.2 ps on 725 endpoints against -181.4 ps on 491 in
the baseline, since the new links load the QN nets with more wire, and
ended with fewer buffers. The electrical report of both is empty.

The tile's global route stage (``tile_grt.tcl`` of ``c6c8ff5`` on R2's
``5_cts.odb``) compares as follows.

=====================================  ==============  ==============
Tile, global route (``6_grt``)         Baseline        R2
=====================================  ==============  ==============
Hold buffers inserted (RSZ-0032)       340             58
Hold cells in the database             2,070           1,082
Driving SI pins                        1,143           161
of which between register-file flops   819             112
Setup WNS, SS (TNS)                    -28.9 (-0.271)  -5.3 (-0.014)
Setup WNS, FF                          +217.2          +215.1
Hold WNS, SS / FF                      +10.0 / +10.0   +25.4 / +10.0
Setup repair, buffers / resized        288 / 765       194 / 529
Wire length, overflow                  475,521 um, 0   477,809 um, 0
=====================================  ==============  ==============

The top's tree stage compares as follows.

=====================================  ==============  ==============  ==============
Top, tree stage (``5_cts``)            Baseline        R1              R2 to R4
=====================================  ==============  ==============  ==============
Hold buffers inserted (RSZ-0032)       6,556           5,351           5,353
Driving SI pins                        1,058           35              35
Driving SI and D pins                  346             18              18
Lockup latches                         5               35              35
Setup WNS, SS / FF                     +12.4 / +246.8  +12.4 / +248.8  +12.4 / +248.8
Hold WNS, SS / FF                      +10.0 / +3.7    +7.4 / +2.0     +7.9 / +2.0
Pins over the slew limit               2               25              2
=====================================  ==============  ==============  ==============

The two pins of the baseline and of R2 to R4 are ``scan_out[0]`` and
``scan_out[4]`` (346.0 and 344.4 ps). R1's worst new one was an SI pin at
462.8 ps. In R2 and R3 ``repair_design`` reported 10 slew and 1 capacitance
violations and inserted 14 buffers in 11 nets. The worst hold of every top
run is the ``h_data`` inputs into ``u_h_in.store_data``, which no scan link
reaches. Their budget refers to the register nearest the mean arrival, and
with the new latches that register moved from ``u_drain.capture_data[14]``
to ``u_drain.capture_data[21]``, 3.2 ps later at FF.

4 Hold repair with delay cells
==============================

While these trials ran, commit ``d90c2fb`` changed the flow's hold repair
to release the kit's HB1xp67 to HB4xp67 delay cells. The tile's tree stage
of that commit (with its own mirroring session) was run without (N0) and
with (N1) the reorder, and with the latch bar raised to 50 ps (N2). A
DLLx1 takes 0.22 um2, a BUFx2 0.07 um2 and an HB4xp67, which gives about
three BUFx2 of delay, 0.10 um2.

=====================================  ==============  ==============  ==============
Tile, tree stage of ``d90c2fb``        N0              N1              N2
=====================================  ==============  ==============  ==============
Hold cells inserted (RSZ-0032)         936             394             402
Hold cells in the database             927 (94.6 um2)  381 (38.9 um2)  389 (39.7 um2)
Driving SI pins                        622 (63.5 um2)  81 (8.3 um2)    89 (9.1 um2)
Lockup latches                         4               13              4
Setup WNS, SS / FF                     +0.8 / +226.0   +0.3 / +224.5   +0.3 / +224.5
Hold WNS, SS / FF                      +13.9 / +9.2    +28.1 / +10.1   +28.2 / +10.1
=====================================  ==============  ==============  ==============

The reorder cuts the cells on SI pins by seven eighths with either kind of
hold repair. Without mid-chain latches (N2) the SI cells grow from 81 to 89
and their area from 8.3 to 9.1 um2, while N1's nine new latches take
2.0 um2. With the delay cells a latch therefore pays only above about
50 ps of need. The script keeps 18 ps, the bar for BUFx2, and the top was
not tried at 50 ps.

5 Scan flush
============

``scripts/scan_shift.sh`` traced R2's ``5_cts.odb`` and flushed every
chain in the gate-level simulation::

    chain 0:  874 flops, 4 lockup latches, non-inverting
    chain 1:  875 flops, 5 lockup latches, inverting
    chain 3:  875 flops, 1 lockup latch, inverting
    scan flops: 3499, on chains: 3499
    SCAN TRACE PASS
    chain 1: 875 flops, inverting, 891 cycles checked, 0 mismatches
    SCAN PASS: 1766 cycles
    scan_shift: PASS

``scripts/scan_shift_top.sh`` on R4's ``5_cts.odb`` with R2's tile traced
and flushed the chains through both levels, each tile's and the top's
latches counted on the way::

    chain 0: 11225 flops = 737 top + 12 x 874 (tile chain 0), 55 lockup latches, inverting, on clk
    chain 1: 11238 flops = 738 top + 12 x 875 (tile chain 1), 76 lockup latches, non-inverting, on clk
    synchronizer first stages: 14, followed by their second stage: 14
    chain 4: 125 flops, on pclk, inverting, 141 cycles checked, 0 mismatches
    SCAN PASS
    scan_shift_top: PASS

A lockup latch in mid-chain is open while the clock is low, so it adds no
shift cycle, and the chain's length stays its flop count. Both traces
already passed latches on a link and counted them, the top's with one clock
for every latch, and the testbenches read only length and polarity, so
none of the four needed a change. The tile's trace now prints "latches"
where a chain has more than one.

The tile's flush was run twice more on R2's netlist with one mid-chain
latch changed. With a flop in its place chain 0 failed ("chain 0 cycle 875
expected 1 seen 0"). With a latch open while the clock is high it passed,
since a zero-delay simulation cannot see the race that such a latch makes,
so only the timing checks catch a latch of the wrong phase.

The reorder's own check was seen to fail on two faults put into the new
order of chain 0 on the tile's tree::

    REORDER FAILED: chain 0: 873 flops after reordering, 874 before
    REORDER FAILED: chain of scan_lockup_0: loop at u_regfile/g_entry\[7\].re\[15\]$_DFFE_PP_

6 Not checked
=============

Detailed routing, ECO, touch-up and sign-off were not run on any trial, and
neither was the top's global route. The scan flush was run on the tree
stage only, not on a routed database. The latch bar of 18 ps was set for
BUFx2 hold buffers, and section 4 is the only trial with the delay cells.
Only the top's R3 was repeated (R4, the same database). Each chain keeps
the flops that placement gave it, so a leaf that two strips share stays
split, and the tile's chains hold 291 groups for its 211 leaves. The
scan models of ``tests/scan/asap7_scan_cells.v`` now also cover DLLx2 and
DLLx3, in case a repair resizes a mid-chain latch.
