.. ===========================================================================
.. verification.rst : test plan of the bfe_top testbench
.. ===========================================================================

=========================================
Luverne-BFE verification
=========================================

1 Testbench
===========

The testbench ``tb/bfe_top_tb.sv`` places ``bfe_top`` once, as ``dut``, at its
default ``NUM_TILES`` and drives every functional port. Its test sequences are
in ``tb/bfe_top_tests.svh``. It was written from the interface datasheet and the
specification, without reference to the RTL. The same testbench checks the
tile where it stands (``dut.g_tile[0].u_tile``), so the tile has no bench of
its own.

Each run is selected by ``+test=NAME`` and, for the random runs, ``+seed=N``.
``+period_ns`` sets the clk period. pclk runs at 5.016 ns, 0.32% slower than its
nominal 5 ns, so that its phase against clk walks through a whole clk cycle
every 63 pclk cycles and every crossing is met at every phase. A run passes
when its last line is ``BENCH PASS``. Every mismatch prints a line that starts
with ``BENCH FAIL`` and gives the time, the item, and the expected and seen
values. A run ends 2,000 clk cycles after its first failure, and every run has
its own watchdog.

1.1 Stimulus and expected data
------------------------------

The reference model writes the stimulus and expected outputs into
``tests/cases``. The testbench reads the files listed in the table, and a
missing file fails the run.

================================  =============================================
File                              Content
================================  =============================================
``CASE/h.hex``                    456 beats of h_data, one per line
``CASE/rpt_nbN_swS_thT.hex``      Report beats for Nb N, sweep limit S,
                                  threshold T
``CASE/sv_swS_thT.hex``           114 words ``{sigma_3, sigma_2, sigma_1,
                                  sigma_0}``
================================  =============================================

Two cases are used. ``workload`` has random channels and the model's special
tones, with reports at Nb 4, 5, 6 and 8 (sweep limit 4), at sweep limits 1
and 6 (Nb 8), and at threshold 48 (Nb 8). ``second`` has other random
channels, with reports at Nb 8 and 5.

Most soundings are sent in another tone order. Every tone is computed on its
own, so the expected report is the model's report with each tone's 32 x Nb
bits moved to the tone's new position, and the expected singular values move
with it. The orders are given in the table.

=============  ================================================================
Order          Position p carries
=============  ================================================================
Rotated by r   Tone (p + r) mod 114 of the case
Special, k     Special tone number ((p mod 16) + (p div 16) + k) mod 8 of the
               workload case (tones 9, 23, 40, 57, 71, 88, 101 and 113: zero,
               full scale, full scale positive, rank one, rank two, invariant
               block, invariant mixed, identity)
=============  ================================================================

When every tone takes the same time, tile p mod 16 computes position p, and
the special order with k = 0 and 1 brings each special tone to each tile. The
rotations spread the random tones over the tiles.

1.2 Models inside the testbench
-------------------------------

The testbench contains the agents and reference state listed in the table.

================  ==============================================================
Part              Function
================  ==============================================================
H source          Sends queued jobs (a case, a beat count, the position of
                  h_last, a gap pattern and an optional pause). It is not reset
                  with the block and holds an offered beat until it is taken.
Report sink       Drives rpt_ready high, low, at random with stalls of up to
                  1,500 cycles, or high until only the last beat remains.
APB master        AMBA 3 transfers, back to back or with random idle cycles. It
                  is reset by presetn, and a transfer in flight is abandoned.
Register model    CTRL, THRESHOLD, IRQ_ENABLE and IRQ_STATUS as they must read,
                  with a window of uncertainty on each interrupt event.
Core model        The block's state (reset, drop, idle, sounding, report,
                  store owned), the configuration latched at each first beat,
                  the expected report, counters and singular values.
================  ==============================================================

While a port's inputs are idle they carry random values (h_data, h_last,
apb_paddr, apb_pwdata, apb_pwrite, rpt_ready), so that logic that looks at
them without their qualifier is exposed.

1.3 Checks made in every run
----------------------------

The rules in the table are applied in every clock cycle of every run from the
first reset on.

===============================  ===============================================
Output                           Rule
===============================  ===============================================
pt_out                           Equals pt_in of two clk edges earlier, through
                                 both resets
h_ready                          Changes only on a clk edge. Low from the
                                 second edge after rst_n falls, for three edges
                                 after rst_n rises, from ten clk cycles after
                                 presetn falls, for three clk cycles after it
                                 rises, from the acceptance of beat 455 until
                                 the last report beat, and while firmware owns
                                 the singular values. A beat offered in an
                                 accepting state must be taken within 400
                                 cycles.
rpt_valid, rpt_data, rpt_last    rpt_valid only in a report that is due. Every
                                 offered beat equals the expected beat, taken
                                 or not. rpt_last is high exactly on the last
                                 beat and never without rpt_valid. A stalled
                                 beat holds valid, data and last. No beat is
                                 offered before beat 455 has been accepted with
                                 h_last, none for a malformed sounding, and
                                 none from the third clk edge after rst_n
                                 falls.
apb_pready                       Changes only on a pclk edge. High in the first
                                 access cycle for CTRL, THRESHOLD, CMD, STATUS,
                                 IRQ_STATUS and IRQ_ENABLE. Low in it for a
                                 successful core-domain read. High within 64
                                 cycles.
apb_pslverr, apb_prdata          Error exactly in the cases of the interface
                                 datasheet (5.1), with read data 0. Read data
                                 of every register and singular-value word
                                 compared with the models.
irq                              Equals the OR of IRQ_STATUS and IRQ_ENABLE in
                                 every pclk cycle outside the windows of
                                 section 1.4.
===============================  ===============================================

Each report is checked against the file chosen by the case being sent and the
CTRL and THRESHOLD values in force when its first beat was accepted. The
testbench counts REPORT_CYCLES itself, from the edge that accepts beat 455 to
the edge that accepts the last report beat, and OVERRUN and SOUNDINGS follow
from its count.

The drain never waits for the report, because the V store holds a whole
sounding and the top accepts every drain beat. The tiles' work therefore
depends only on the H data, its arrival times and the sweep limit and
threshold in force. TILE_CYCLES must be equal for two soundings of the same
case and rotation, sent without a gap, at the same sweep limit and threshold,
whatever their Nb or report backpressure. Sweep fields 0 and 1 count as the
same limit, and so do 6 and 7.

1.4 Tolerances
--------------

Where the datasheet leaves an exact cycle open the testbench accepts either
value inside a window. The windows are given in the table.

=======================================  ===========  ==========================
Event                                    Window       Either value accepted for
=======================================  ===========  ==========================
Core event (report done, h_last error,   8 pclk       The IRQ_STATUS bit and irq
overrun) to IRQ_STATUS
Write to IRQ_STATUS or IRQ_ENABLE        2 pclk       irq
presetn asserted                         2 pclk       irq
Core state change to STATUS              6 pclk       STATUS (the datasheet
                                                      gives 3 pclk of lag)
Configuration write to CFG_SYNCED        4 pclk       CFG_SYNCED
rst_n asserted before a core-domain      4 pclk       pslverr or data
read starts
rst_n asserted during a core-domain      last 5 pclk  pslverr or data (pslverr
read                                     of the read  if asserted earlier)
rst_n released before a core-domain      12 pclk      pslverr or data
read starts
Report done or rst_n to SOUNDINGS and    4 pclk       Old or new value
REPORT_CYCLES
First access after presetn               3 pclk       Wait states on pclk-domain
                                                      registers
=======================================  ===========  ==========================

A core event that falls within a pclk cycle of a presetn release leaves its
IRQ_STATUS bit unknown until it is next read.

2 Runs
======

The runs are listed in the table with what they drive, what they check beyond
section 1.3, and the requirement or design-review finding that they cover.

==========================  ===============================  ===============================  ==============
Run                         Drives                           Checks                           Covers
==========================  ===============================  ===============================  ==============
``test=workload``           CTRL Nb 8, sweeps 4, threshold   Report exact, report_cycles at   Budget, R1,
                            0, RESYNC after reset, one full  most 14,000, REPORT_CYCLES        R2, C1, C6
                            sounding at full rate in tone    equals own count, TILE_CYCLES
                            order, rpt_ready high, then all  within bounds, all singular
                            228 singular-value words, W1C    values, REPORT_DONE and irq,
                            and SV_RELEASE                   h_ready after release
``test=soundings``          Nb 4 and 5 (rotation 17), Nb 6   Each report exact, an early      Report format
                            (special order), then the        SV_RELEASE ignored, the next
                            second case at Nb 8 and 5, back  sounding held until release,
                            to back with the next first      TILE_CYCLES equal at Nb 4 and 5
                            beat offered during each report
``test=sweeps``             Sweep fields 1 and 0 (special    Reports exact, OVERRUN clear     R9
                            order), 6 and 7 (rotation 5).    at exactly 14,000 and set at
                            Last report beat held to cycle   14,001, OVERRUN against
                            14,000, then to 14,001           REPORT_CYCLES at sweeps 6,
                                                             TILE_CYCLES equal for fields
                                                             0 and 1, and for 6 and 7
``test=backpressure``       rpt_ready random with stalls up  Reports exact, singular values   R7
(seeds 1 and 2)             to 1,500 cycles, h_valid one     read during the report
                            beat in six, then random gaps
                            up to 300 cycles, APB idle
                            cycles
``test=apb``                Core held in reset, then out of  Reset values, field masks, W1C,  Register map,
                            it. Every register, unmapped     byte address bits ignored,       5.1 errors
                            addresses, writes to read-only   every pslverr case with read
                            ones, the window beyond tone     data 0, irq against IRQ_ENABLE,
                            113, H_ERROR events, a W1C       zero wait states
                            swept over the event time
``test=config``             CTRL Nb 5 written after the      First report at Nb 8, second at  R4
                            first beat, rpt_ready low until  Nb 5 despite presetn, registers
                            6,000 cycles after beat 455,     at defaults, third at the
                            presetn at beat 200 of the next  default Nb 4, fourth the
                            sounding, CTRL and THRESHOLD     threshold case, TILE_CYCLES
                            written during the third         equal for the held and the free
                                                             report
``test=framing``            h_last on beat 300 with a good   No report beat for a malformed   R5, C2, C3
                            sounding right behind, h_last    sounding, H_ERROR and irq,
                            on beat 460, no h_last, RESYNC   STATUS.DROP, each good sounding
                            during a sounding                exact, RESYNC outside the drop
                                                             state ignored
``test=core_reset``         rst_n during an H transfer at    No report after the cut, report  R5, R8, C4,
                            beat 200, during a report        cut without rpt_last, counters   C5
                            transfer at beat 100, and while  cleared, drop state, the held
                            the source holds beat 455 with   beat taken only after the
                            h_last, the next sounding right  resend, next sounding at Nb 8,
                            behind it. Core reads during     pslverr on reads in reset
                            reset
``test=apb_reset``          presetn in the access phase of   Registers at defaults, first     R4, R8, C5
                            a CTRL write and a THRESHOLD     access after release answered
                            read, and during three pending   correctly, singular values
                            core-domain reads, with an       kept, IRQ_STATUS cleared, store
                            access in the first pclk cycle   still owned, h_ready back after
                            after each release               SV_RELEASE
``test=min_reset``          Three rounds of random traffic,  Recovery and the next sounding   Resets at
(seeds 1 and 2)             then rst_n for 8 clk cycles,     exact, CFG_SYNCED back after     minimum length
                            presetn for 4 pclk cycles, or    each pass, read outcomes per
                            both. rst_n and presetn swept    the tolerance rules
                            across a configuration resend
                            and a core-domain read, one
                            assertion per pass
==========================  ===============================  ===============================  ==============

3 Figures
=========

The workload run prints the two figures in the table.

===================  ===========================================================
Figure               Definition
===================  ===========================================================
``report_cycles``    clk edges from the acceptance of beat 455 to that of the
                     last report beat, with rpt_ready high. The run fails above
                     14,000.
``tone_cycles``      TILE_CYCLES read over APB after the report, divided by 114
                     and rounded
===================  ===========================================================

4 Run time
==========

All runs together must simulate in under 40 s on the full design,
because gate-level and mutant checks repeat them many times. The table gives
each run's simulated time and its Verilator wall time as measured by
``signoff run signoff/bfe_top.toml --only design,bench``. The number after a
run's name is its seed. Wall times vary with the load on the machine, and two
measurements gave totals of 13.5 s and 16.0 s with 16 tiles. With 12 tiles
and the restructured top (commit a05a202) signoff reports 29 s for the bench
check, build included.

==========================  ==============  ==============
Run                         Simulated (us)  Wall time (s)
==========================  ==============  ==============
``test=workload``           15              0.8
``test=soundings``          46              1.9
``test=sweeps``             60              2.5
``test=backpressure``, 1    19              1.3
``test=apb``                5               0.3
``test=config``             36              1.6
``test=framing``            35              2.4
``test=core_reset``         11              0.5
``test=apb_reset``          5               0.2
``test=min_reset``, 1       39              2.1
``test=backpressure``, 2    16              0.7
``test=min_reset``, 2       42              1.9
Total                       329             16.0
==========================  ==============  ==============

5 Coverage and mutants
======================

On the RTL of commit a05a202 the runs reach 100% of the lines and 99.5% of the
branches (``signoff run signoff/bfe_top.toml --only coverage``). Mutant
testing at commit befa063 caught 96.7% of the drawn mutants and 80% of the
control mutants at the top, and 90% and 95% at the tile. The survivors change
no output in any run (for example the sweep counter's increment in one tile,
whose effect another mutant of the same counter shows). ``make mutants`` runs
both levels.

6 Four-state reset check
========================

``scripts/xcheck.sh`` simulates the top in Icarus with every register unknown
at the start. Both resets are held for their minimum lengths (rst_n 8 clk
cycles, presetn 4 pclk cycles), and from then on h_ready, rpt_valid, rpt_last,
apb_pready, apb_pslverr and irq must never be unknown, through 300 idle
cycles, four offered H beats and an APB read. The SRAMs use write-replacing
models and the clock gate a behavioural latch model (``tests/xcheck/``). The
check passes. On a copy of the RTL whose report logic no longer resets
rpt_valid it failed with exit status 1 (``clk cycle 11: unknown output``),
as it must.

7 Known gaps
============

The testbench cannot see inside the block, so the items below are checked
weakly or not at all.

- A clear of an IRQ_STATUS bit written in the same pclk cycle as its event is
  indistinguishable at the ports from a clear just before the event, so the
  rule that the event wins is not checked.
- TILE_CYCLES is checked only against bounds (at least 50 cycles a tone, at
  most 16 times the sounding's length), for zero after rst_n and for stability
  while firmware owns the store.
- CFG_SYNCED is checked only for returning to 1 and for staying 1 once seen.
  Its fall after a write is not required.
- In the reset sweeps only the last pass of each sweep is followed by a
  sounding that proves the resent configuration.
- h_ready is free during a sounding. A design that stalls H input now and then
  passes, and only the 400-cycle limit catches a hang.
- scan_en and test_mode are held at 0, and scan_in and scan_out are not
  connected, since the RTL may not have them. With test_mode high every clock
  gate is open, so state that is held only by its gate changes, and the
  function in test mode is not specified.
- The special order reaches every tile only while tones take equal time. With
  a threshold or random input gaps the mapping of tones to tiles is not
  controlled.
- Singular values are read during a report only for tones that the report has
  passed by two tones, and reads that meet a drain write are not forced.
- SOUNDINGS never wraps and REPORT_CYCLES never exceeds 14,001 in any run.
- The interrupt and status windows of section 1.4 are wider than the
  datasheet's three cycles of lag, and a design that is slower within them
  passes.

8 Checks beside the testbench
=============================

The checks that the sign-off command does not make are the project's own.
Each was seen to fail on a bad input, as its run record states. The table
lists them.

==============================  ====================================================  ================================
Check                           What it covers                                        Record
==============================  ====================================================  ================================
``scripts/xcheck.sh``           Four-state reset in Icarus, no control output         Section 6
                                unknown after reset
``scripts/scan_shift.sh``       Trace and 0011 flush of the tile's four chains         ``runs/scan_shift_tile.rst``
``scripts/scan_shift_top.sh``   Trace and flush of the top's five chains through      ``runs/scan_shift_top.rst``
                                all twelve tiles (Verilator, two-state)
``scripts/layout_report.tcl``   Utilization, Vt share, channels, clock latency, skew  ``runs/own_reports.rst``
                                and clock-pin slew, one corner a session
``scripts/regfile_report.tcl``  Register file area share and read and write slack     ``runs/own_reports.rst``
                                at SS
``scripts/flat_timing.tcl``     Both levels' netlists and SPEF in sta, SS and FF,     ``runs/own_reports.rst``
                                both modes
==============================  ====================================================  ================================

The top's scan flush is two-state, so an unknown value at the top is seen
only as a net with two drivers. In shift mode the flat timing leaves
``test_mode`` free, because OpenSTA passes no rising edge through a clock
gate whose test enable is held high.

9 Final netlists
================

Sign-off's gatesim check runs every testbench run of section 2, from three
random register states and from all ones, on the synthesized and on the
final netlist of each level. At the top the final netlist of the top is
simulated with the tiles as their RTL. At the tile the same testbench runs
with every one of the twelve tiles bound to the tile's final netlist and
the top as RTL. Both use the kit's cell models without delays. The
workload run asserts the report budget of 14,000 cycles itself, so a pass
proves the budget on each final netlist. The table gives the figures
that the final-netlist runs of the clean sign-off run C1 printed (four
seeds each, all equal), beside the RTL run.

====================================  ==============  =============  =====================
Run                                   report_cycles   tone_cycles    Source
====================================  ==============  =============  =====================
RTL, ``test=workload``                8,094           839            bench, C1
Top final netlist, tiles as RTL       8,094           839            gatesim/final, C1
Tile final netlist in all 12 tiles    8,094           839            gatesim/final, C1
====================================  ==============  =============  =====================

The budget check was seen to fail: ``scripts/budget_probe.sh`` builds the
testbench with the budget cut to 8,000 cycles, and ``test=workload`` then
ends with ``report took 8094 cycles, budget 8000``.

Both final netlists are also proved equal to the synthesized netlist and
to the RTL by sign-off's equiv and rtl checks, with ``scan_en`` and
``test_mode`` at 0. The scan chains of both final netlists are flushed
together in a two-state simulation (section 8).

The following were not run on the final netlists: a simulation with cell
and wire delays (SDF), a four-state simulation (the reset check of
section 6 runs on the RTL only), a functional run with both levels at gate
level at once, and any test with ``test_mode`` high beyond the scan flush.

