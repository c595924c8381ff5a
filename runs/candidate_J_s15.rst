.. ===========================================================================
.. candidate_J_s15.rst : run record, candidate J of release 1.1
.. ===========================================================================

===================================
Candidate J: both levels of 1.1
===================================

1 The run
=========

The machine of session 14 was replaced, and every build folder of that
session went with it, among them candidate H's top, which had stopped in
its ECO (``runs/slew_s14.rst`` 7). Candidate J is one ``make signoff
FLOW_THREADS=8`` at commit ``6593c30`` in a fresh clone of ``main`` with an
empty ``build/`` (a link to a new folder under ``/var/cache``) and the
lock beside it, started at 19:28 UTC on 2026-12-27 on the new machine. It
is no release run: ``SIGNOFF_FLAGS`` was empty, and the top's views in
``views/`` at that commit were still release 1.0.1's, so the top's
rebuilt and record checks were expected to fail on their pending rows.

2 The tile
==========

Every saved file of the tile, from synthesis to the views, was made in
J's own run (``runs/repeatability_s15/bfe_tile_checksums_J.txt``, from
``scripts/stage_checksums.sh``). From synthesis to the detailed route
they are equal to those of G and H (``runs/slew_s14.rst`` 5), which were
built on the machine before; the four view files (LEF and Liberty at SS,
TT and FF) are byte-equal to the ones committed in ``views/`` from H,
whose ECO and touch-up ran in trial H from G's detailed route. The tile
so repeats across two machines, from an empty folder, in every file that
can be compared.

``signoff run signoff/bfe_tile.toml -j 6`` (in ``make signoff``) gave
**SIGNOFF PASS**, 29 checks passed, with lock, rebuilt and record
comparing (``runs/signoff/bfe_tile_J_s15.txt``). Its figures equal H's:
setup +13.3 ps at SS, hold +25.2 / +15.3 / +9.5 ps at SS / TT / FF,
8,189.0 um2 of cell area, 72,687 placed cells, 10.402 mW at TT on the
workload, 0.226% static drop, 379,650 um of wire. A second run with
``--record`` (``--out build/signoff/tile_record``) passed and wrote the
tile's rows of ``runs/signoff.csv`` (commit ``02412eb``).

``scripts/hold_account.tcl`` on J's tile (the tile half of ``make
hold-account``, 4 threads) found 432 hold cells in the final database,
42.28 um2 or 0.51% of the tile's cell area without fill (C3: 2,193):

========================  ======  ======  ======  =========  =====
Class                     5_cts   6_grt   7_eco   7_touchup  total
========================  ======  ======  ======  =========  =====
D from a port             286     0       3       39         328
  of them ``ld_data``     256     0       3       0          259
  ``cfg_threshold``       19      0       0       39         58
SI from a register        62      15      19      0          96
SI from a port            6       1       1       0          8
total                     354     16      23      39         432
========================  ======  ======  ======  =========  =====

The port classes are the input budget (min input delay 0 at the mean
clock arrival) against registers on other leaves: at FF the mean skew
from the reference is 37.4 ps and the need 49.6 ps over the 150 port
endpoints. Two cells a bit on ``ld_data`` remain, the part of issue
item 3 that early input registers would address; it was not tried.

3 The top
=========

The top was built on J's tile views from synthesis to its views in the
same run. The flow's figures at SS / FF:

===============  =============  =============
Stage            Setup (ps)     Hold (ps)
===============  =============  =============
Global route     +2.2 / --      +10.3 / +10.0
Routed (ECO in)  +89.0          -53.3
After the ECO    +88.8          +5.5
Touch-up         +88.8 / +255.2 +7.1 / +5.2
===============  =============  =============

The touch-up's slew check after its routing found no pin over 320 ps, and
its port-hold step added no cell (0 of 511 port register inputs). The
detailed route took 1,601 s, the ECO 1,912 s and the touch-up 1,912 s.

The port-register skew miss
---------------------------

Sign-off's clocks check failed on one item of 16::

    fail port_skew/func/SS/clk: 0.052855 ns (at most 0.05),
         u_h_in.h_ready$_SDFF_PN0_/CLK at 0.788, mean 0.7352;
         1 of 780 port registers over

A session on J's databases with the SS views, the functional SDC and each
stage's SPEF (``arrival_max_rise`` at the clock pins, ps):

===============  =====================  ==============  =============
Database         mean of 2,987 ``clk``  ``h_ready`` CLK  from the mean
                 registers
===============  =====================  ==============  =============
``7_drt``        783.7                  836.4           +52.7
``8_final``      783.7                  836.0           +52.3
===============  =====================  ==============  =============

``mean_clock_arrival clk`` read 735.2 ps in both, as sign-off's mean.
The register has a tap of its own, ``clock_early_5_1_port_1`` (a BUFx12f
with this one sink), behind a chain of 16 BUFx4 delay cells
(``clock_early_delay5216`` to ``5230`` and ``5469``) after the early
branch's own chain of 11. At global route the flow's clock report
(``6_grt.clock.rpt``) gave the port registers 831.8 to 868.6 ps against a
mean of all ``clk`` registers of 846.2 ps, none more than 22.4 ps from
it; on the detailed route's extraction the mean fell to 783.7 ps and this
register stood +52.7 ps from it, so it drifted late by at least 30 ps
against the mean between global route and detailed route. The likely
cause, from the path and not measured stage by stage: the delay chains are
cell delay with short wires, which extraction hardly changes, while the
trunks and leaves are long wires whose extracted delay came out below the
global-route estimate. The miss was already there in ``7_drt``; the ECO and the
touch-up did not change it. No stage after global route reads the port
window on extracted parasitics, so none mended it. One delay cell less on
this tap (about 26 ps at SS) would bring it to about +27 ps; the register's
own input has room for it (setup into its D +481.2 ps at SS in the same
session). Neither was tried on a routed build in this session.

A second probe (``runs/probes_s15/tap_vt_swap.tcl``, one corner a session
on ``8_final`` with its SPEF, nothing written) swapped the chain's
BUFx4 delay cells from LVT to SLVT, which keeps each cell's footprint and
pins, so that no wire moves. Change of ``h_ready``'s clock arrival
(``arrival_max_rise``, ps):

=================  ======  ======  ======
Cells made SLVT    SS      TT      FF
=================  ======  ======  ======
4                  -17.4   -10.1   -4.8
8                  -33.0   -18.8   -8.6
16                 -64.8   -36.7   -16.4
=================  ======  ======  ======

``mean_clock_arrival clk`` stayed at 735.2 / 555.0 / 450.3 ps. In these
sessions ``arrival_max_rise`` at ``h_ready`` read 836.0 ps at SS where
sign-off's item gives 0.788 ns, so sign-off measures the arrival in
another way (not read in this session); the differences above are what
the probe gives, not sign-off's figures. A port-window step in the top's
touch-up, on the extracted parasitics, that makes such cells SLVT until
each port register is within a margin of the mean at every corner, is
the fix to try first; the clock check's limit is 50 ps, and 4 cells
would take about 17 ps at SS on this probe's reading.

Sign-off of the top
-------------------

``signoff run signoff/bfe_top.toml -j 8`` (in ``make signoff``, 22:27 to
23:58 UTC; ``runs/signoff/bfe_top_J_s15.txt``): 27 checks passed; clocks
failed on the item above; levels failed only because nothing failed under
the pending row ``bfe_top:levels`` any more (the tile's run had passed);
rebuilt was open, since ``views/`` held release 1.0.1's top views (3,216
to 3,231 entries differ a corner), and record was open on cell area
(3,449.3 against 3,851.8 um2) and setup (+84.7 against +60.1 ps). The
figures:

==================================  ===================  ===================
Figure                              J                    C3
==================================  ===================  ===================
Placed cells (top alone)            19,388               25,410
Placed cells with the tiles         816,508              919,674
Cell area (top alone)               3,449.3 um2          3,851.8 um2
Power (TT, workload, with tiles)    163.96 mW            165.1 mW
Setup at SS                         +84.7 ps             +60.1 ps
Hold at SS / TT / FF                +7.1 / +9.4 /        +8.8 / +7.5 /
                                    +5.2 ps              +6.7 ps
Port-register skew, SS / TT / FF    52.9 / 30.8 /        44.8 / 32.0 /
                                    17.7 ps              24.0 ps
Clock-pin slew at TT                52.9 ps              47.1 ps
Worst slew at SS                    317.4 ps             314.8 ps
Static drop                         1.458%               1.456%
Wire length                         739,005 um           747,414 um
==================================  ===================  ===================

Hold at SS and FF, clock-pin slew and worst slew are worse than C3's, all
within their limits and within the record check's band where it applies;
their causes were not traced in this session.

5 The project's reports
=======================

In the same ``make signoff``, beside the top's sign-off, on J's final
databases:

- ``make scan-shift-top``: every chain flushed through both levels (5
  chains, 0 mismatches), ``scan_shift_top: PASS``.
- ``make xcheck``: ``XCHECK PASS after 422 cycles``.
- ``make report-layout``: 6 sessions passed at each level.
- ``make report-regfile``: 30.0% of the tile's cell area; read setup
  +48.6 ps and write setup +14.4 ps at SS in the tile alone.
- ``make flat-timing``: SS func passed (setup +15.1 ps, hold +7.1 ps over
  all paths), FF func passed (hold +5.2 ps), SS shift and FF shift
  passed (FF shift: setup +552.8 ps, hold +5.2 ps). The reports ended at
  00:06:51 UTC on 2026-12-28, and ``make signoff`` then stopped with
  status 2 for the top's sign-off alone (4 h 39 min from its start).

``make pictures`` drew both unit pictures again from J's final DEF files
(``runs/bfe_tile_units.png``, ``runs/bfe_top_units.png``).

4 Hold cells of the top
=======================

``scripts/hold_account.tcl`` on J's top (the top half of ``make
hold-account``, 4 threads, after the sign-off; an earlier start beside it
was stopped for memory) found 1,804 hold cells in the final database,
169.83 um2 or 3.99% of the top's cell area without fill (C3: 7,817; the
target of release 1.1 is at most 3,908). Both levels' accounts are in
``runs/hold_account_s15/``.

================================  ======  ======  ======  =====  ========
Class (top)                       5_cts   6_grt   7_eco   total  C3 (a)
================================  ======  ======  ======  =====  ========
D from a port                     707     1       20      728    --
  of them ``pt_in``               578     0       1       579    2,711
  ``h_data``                      128     0       8       136    --
SRAM inputs                       438     0       116     554    740
D from a register                 122     16      317     455    --
  of them ``u_bcast`` internal    5       2       282     289    --
SI from a register or port        20      11      32      67     ~1,400
total                             1,287   28      489     1,804  7,817
================================  ======  ======  ======  =====  ========

(a) C3's counts by first sink, from ``runs/hold_account_s12.rst``; the
classes were drawn differently there, so only the rows given compare.
The touch-up added none. ``pt_in`` now takes 2.0 cells a bit (579 on 289
bits) against 9.4 in C3.

Over the chip that is 12 x 432 + 1,804 = 6,988 hold cells against
34,133 in release 1.0.1.

6 J2: the port window
=====================

Commit ``6495bd4`` adds a session before the top's final stage
(``flow/scripts/top_window.tcl`` with ``flow/scripts/port_window.tcl``):
on ``7_touchup.odb`` with its extraction at SS, TT and FF, each port
register later than 40 ps after the mean clock arrival at a corner (taken
as sign-off takes it, midway between early and late, from
``::clock_arrival`` of the SDC's helper) gets the LVT delay cells of its own
clock chain made SLVT, one at a time, until it is within 40 ps at every
corner and not earlier than -40 ps at any. The 10 ps to sign-off's 50 ps
cover the two extractions' difference. The SLVT twin has the same
footprint and pins, so the session writes ``7_window.odb`` with no cell
moved and no wire changed, and the final stage reads it.

J2 is J's build folder brought to that commit with ``make top-views
top-gds FLOW_THREADS=8`` in J's clone: every stage up to the top's
touch-up was up to date; the tile's final stage ran again, since
``final.tcl`` changed, and its four view files came out equal to the
committed ones again. The window session's lines::

    port window: mean arrival of clk SS=735.2, TT=555.0, FF=450.3 ps
    port window: u_h_in.h_ready$_SDFF_PN0_ from +52.9 to +38.9 ps (early +11.7 ps)
    port window: 1 port registers over 40.0 ps, 4 delay cells made SLVT
    window at SS: setup 88.8 ps, hold 7.1 ps
    window at TT: setup 195.1 ps, hold 9.4 ps
    window at FF: setup 255.2 ps, hold 5.2 ps

The top's LEF is unchanged, and its Liberty views differ from J's in 4
lines at SS (the arcs of ``h_ready``, about 14 ps earlier).

``signoff run signoff/bfe_top.toml --only clocks,slack,electrical -j 8``
on J2 (``runs/signoff/bfe_top_J2_clocks_s15.txt``): slack and electrical
passed, and clocks passed every item but the pending row of J's miss,
under which nothing failed any more (the row was then taken out):

==================================  ===================  ===================  ===================
Figure                              J2                   J                    C3
==================================  ===================  ===================  ===================
Port-register skew, SS / TT / FF    38.9 / 22.8 /        52.9 / 30.8 /        44.8 / 32.0 /
                                    17.7 ps              17.7 ps              24.0 ps
Setup at SS                         +84.7 ps             +84.7 ps             +60.1 ps
Hold at SS / TT / FF                +7.1 / +9.4 /        +7.1 / +9.4 /        +8.8 / +7.5 /
                                    +5.2 ps              +5.2 ps              +6.7 ps
Clock-pin slew at TT                52.9 ps              52.9 ps              47.1 ps
Worst slew at SS                    317.4 ps             317.4 ps             314.8 ps
==================================  ===================  ===================  ===================

J2's top views were committed in ``views/``. A second run in J's clone at
commit ``dc949d1`` (``--only lvs,equiv,rtl,rebuilt,structure,placement,lock``,
``runs/signoff/bfe_top_J2_more_s15.txt``) passed all seven, rebuilt
among them against the committed views. DRC, power, IR, routing and the
function checks were not run on J2, nor record. A whole run, with the
release bars, is the release run of 1.1.

7 Open
======

- Release 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` from an
  empty ``build/`` at the commit with J2's views, then ``signoff
  --record`` for the top (cell area and setup moved; row
  ``bfe_top:record``), the tag and the README's release figures.
- The top's hold at SS and FF, clock-pin slew and worst slew read worse
  than C3's (section 3); their causes were not traced.
- The tile's ``ld_data`` inputs keep two hold cells a bit (259 of 432);
  early input registers were not tried.
