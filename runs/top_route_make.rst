.. ===========================================================================
.. top_route_make.rst : top built by make on the final tile views
.. ===========================================================================

=========================================
Top built by make on the final tile views
=========================================

1 Build
=======

P14 is the first top built by ``make top-gds FLOW_THREADS=8`` itself, on the
views of the signed-off tile T24. Synthesis, power grid and scan were up to
date, so the run started at the floorplan (12:38) and wrote the GDS at
14:20. Timing in the table is the flow's own, on the flow SDC, in which
``scan_en`` is free. Its worst setup path in every routed row is a
tile-to-tile scan link into ``g_tile[6].u_tile/scan_in[0]`` (or, at global
route, ``g_tile[0]``), which the func mode of sign-off excludes and the
shift mode times at 10 ns.

==========================  =========  ==========  ==========  ==========  ===========
Stage                       Time       Setup, SS   Hold, SS    Hold, FF    Notes
==========================  =========  ==========  ==========  ==========  ===========
Placement                   5 min      0.0 ps      --          --          16,353 cells, 52.6%
Clock tree                  2 min      0.0 ps      +7.3 ps     +7.5 ps
Global route                7 min      -78.9 ps    +9.1 ps     +9.0 ps     0 overflow
Detailed route              28 min     -9.4 ps     -47.2 ps (worst corner)  0 violations, 18.5 GB
ECO                         31 min     -2.9 ps     -12.8 ps (worst corner)  863 cells
Touch-up                    26 min     -2.9 ps     +5.1 ps (worst corner)   22 cells
Final report                2 min      -2.9 ps     +1.0 ps     -6.0 ps
==========================  =========  ==========  ==========  ==========  ===========

The ECO buffered one output port, split 11 clock leaves over 60 ps at SS,
added 42 slew buffers and 801 hold buffers, and routed the whole top again
(16 router violations after the first pass, 0 at the end). After it, 13
register clock pins were still over 60 ps at SS. The touch-up added 8 hold
buffers and made 14 drivers one size stronger. Its router passes worked
over the whole top, which is why it took 26 minutes for 72 nets.

The ECO names each copy of a split clock leaf and its output net alike.
Reading ``7_eco.spef``, the ECO's own final timing and the touch-up lost
those nets' parasitics with STA-1652 ("pin ..._split0:27 not found"). The
final stage renames such nets before it writes its SPEF, which is why the
final report shows a hold miss at FF that the touch-up did not see.

2 Fill and the first sign-off run
=================================

``signoff run signoff/bfe_top.toml --record`` was first started alone on the
machine at 14:21. The out-of-memory killer stopped it after 28 minutes,
with signoff's own process at 45 GB of resident memory, while the DRC
windows were running::

    Out of memory: Killed process 30663 (python3) total-vm:51172596kB, anon-rss:44974296kB

Lock, size, design, structure, bench, coverage, gatesim, crossings and
mutants had passed, and equiv and rtl were open on their pending rows. Its
placement and routing surveys were 518 MB and 453 MB of text. The top's
outline leaves about half of the core free, and the fill stage had placed
5,702,331 one- and two-site fillers there. ``flow/scripts/top_fill.tcl``,
run by the top's final stage, now fills again with the platform's decap
cells first, as the platform's own fill list does. That gave 557,625 fill
cells (501,400 of them DECAPx10). The tile keeps its fill, since its
sign-off passed on it.

3 Sign-off
==========

The whole run was started again at 15:12 and ended after 58 minutes, with
signoff's process under 21 GB. The excerpt is ``runs/signoff/bfe_top_P14.txt``.

============  ========  ==================================================
Check         Verdict   Figure
============  ========  ==================================================
slack         FAIL      setup +12.6 ps; hold -6.0 ps at FF, -5.7 ps at TT
clocks        FAIL      port skew 111.5 ps at SS (limit 50); clock-pin slew 98.0 ps at TT (limit 60)
equiv         OPEN      4 of 2,399 macro inputs (first tile's ``scan_in``), tool row
rtl           OPEN      as equiv, and 4 undecided ``u_report.busy_count`` registers
drc           PASS      792 of 3,960 windows drawn
lvs           PASS
ir            PASS      static, at the 780 bump points
power         PASS      163.1 mW
routing       PASS
levels        PASS      the tile's T24 run
other 15      PASS
============  ========  ==================================================

The verdict is SIGNOFF FAIL on slack and clocks. Every miss stands in
``signoff/pending`` with its figure.

- Hold. The worst endpoint is the SI pin of ``u_drain.capture_valid``
  (-6.0 ps at FF). The others miss by 0.4 to 1.7 ps (``u_quant`` tone
  registers and the SRAM write data of ``u_h_store``). The touch-up could
  not see them for the reason given in section 1.
- Clock-pin slew. The 13 pins over 60 ps at TT are ``u_drain`` registers
  and one SRAM clock pin. The worst eight share the leaf buffer
  ``clkbuf_1_0__f_clock_early_2_2_2_out5057`` (119.3 ps at SS before the
  ECO, 16 sinks), which the ECO split into two groups. The group left on
  the leaf still reaches 98.0 ps at TT.
- Port skew. The worst port register is ``u_h_in.h_ready`` at 0.801 ns
  against a mean of 0.690 ns at SS. The tree does not hold the port
  registers within 50 ps of one another. The flow's own group table gave
  them 123.9 ps of spread at SS after the tree (784.3 to 908.2 ps) and
  161.4 ps at global route, so the miss comes from the tree stage.

``signoff/pending`` no longer has the rows for levels and record, which
this run passed and wrote.

4 Not checked
=============

The hold and slew misses have not been repaired. A fix needs the ECO to
name split nets apart from their cells, so that the touch-up reads the
split leaves, and to split a leaf until each group's span is short. The
port skew needs the port registers on a branch of their own in the top's
tree. Neither was tried in this run.
