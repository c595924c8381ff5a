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
and 6 (Nb 8), and at threshold 48 (Nb 8). ``second`` is another random
sounding whose tone 0 is replaced by a special tone (swapped pairs) that
drives one imaginary part of V to -32769 before the writeback saturates it.
It has reports at Nb 8 and 5.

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
                                 after rst_n rises, from four pclk and six clk
                                 cycles after presetn falls, for three clk
                                 cycles after it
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

A core event raised while presetn is asserted, or before the second pclk edge
after its release, leaves its IRQ_STATUS bit unknown until it is next read.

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
``test=core_reset``         rst_n during an H transfer at    No report after the cut, report  R5, R8, C4, C5
                            beat 200, during a report        cut without rpt_last, counters
                            transfer at beat 100, and while  cleared, drop state, the held
                            the source holds beat 455 with   beat taken only after the
                            h_last, the next sounding right  resend, next sounding at Nb 8,
                            behind it. Core reads during     pslverr on reads in reset, drop
                            reset. Twelve RESYNC writes      state kept after each RESYNC
                            during rst_n, four of them       written in reset
                            behind a command still crossing
``test=apb_reset``          presetn in the access phase of   Registers at defaults, first     R4, R8, C5
                            a CTRL write and a THRESHOLD     access after release answered
                            read, and during three pending   correctly, singular values
                            core-domain reads, with an       kept, IRQ_STATUS cleared, store
                            access in the first pclk cycle   still owned, h_ready back after
                            after each release. Twelve       SV_RELEASE, no H_ERROR in
                            pairs of H_ERROR events (an      IRQ_STATUS after a pair raised
                            early h_last and the beat after  in reset
                            it) raised during presetn, and
                            24 such pairs during a presetn
                            of 4.0 to 4.1 pclk cycles, the
                            second beat checked after the
                            release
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
``signoff run signoff/bfe_top.toml --only design,bench -j 4`` on the tree
after commit 44d9a25, with the case files of section 5. The number after a
run's name is its seed. Wall times vary with the load on the machine. The
same command reported 66 s for the design and bench checks together, build
included.

==========================  ==============  ==============
Run                         Simulated (us)  Wall time (s)
==========================  ==============  ==============
``test=workload``           17.2            0.86
``test=soundings``          54.9            1.97
``test=sweeps``             65.2            2.73
``test=backpressure``, 1    19.6            1.00
``test=apb``                5.0             0.23
``test=config``             42.2            1.40
``test=framing``            41.1            2.31
``test=core_reset``         14.0            0.71
``test=apb_reset``          5.4             0.26
``test=min_reset``, 1       50.0            2.28
``test=backpressure``, 2    20.2            0.96
``test=min_reset``, 2       52.4            1.72
Total                       387.2           16.4
==========================  ==============  ==============

5 Coverage and mutants
======================

On the RTL after commit 44d9a25 the runs reach 100% of the lines and
99.7% of the branches (``signoff run signoff/bfe_top.toml --only
coverage``). Mutant testing catches 96.7% of the drawn mutants and 85% of the
control mutants at the top, and 93.3% and 95% at the tile
(``signoff run signoff/bfe_top.toml --only mutants -j 4`` and the same with
``signoff/bfe_tile.toml``). The tile's mutants are simulated in
``dut.g_tile[0].u_tile``. ``make mutants`` runs both levels.

Commit 44d9a25 left the eight survivors of the table. Survivor 14 is now
caught by the testbench (5.1), and survivor 25 is proved by arithmetic (5.2).
For the other six, sections 5.3 to 5.8 give written arguments that the mutant
changes no output of ``bfe_top``. These arguments are not formal proofs. They
are checked by the simulations of ``tests/survivors/run.sh``, which cover only
the stimulus described below. A formal attempt on survivor 95 (SymbiYosys,
``abc pdr``, on the load unit, sequencer and drain of one tile) ran 25 minutes
without a result and was stopped. The sign-off command cannot finish its own
proof on a design of this size, so it still counts all seven as survivors. The
numbers are those of the mutant draw.

=====  ===  ==============================  ===================================  ============================
Level  No.  Place                           Change                               Status
=====  ===  ==============================  ===================================  ============================
top    25   bfe_cordic.v:95, g_tile[6]      Bit 0 of the partial sum of          Proof, 5.2
                                            y_product stuck at 0
top    93   bfe_pair_seq.v:314, g_tile[1]   ``sweep + 3'd0`` when the last       Argument, 5.3
                                            sweep ends
top    102  bfe_pair_seq.v:372, g_tile[3]   ``taken == 2'd1`` inverted for       Argument, 5.4
                                            w1_round
top    103  bfe_tile_load.v:55, g_tile[4]   ``state == ACCEPT`` stuck at 1 in    Argument, 5.5
                                            accepting
tile   5    bfe_regfile.v:44, entry 26      Port 3 compared with 24 instead of   Argument, 5.6
                                            26 for the real half
tile   14   bfe_round.v:17, u_round_3       Negative limit ``16'h9000`` in       Caught, 5.1
                                            writeback lane 3
tile   27   bfe_pair_seq.v, stage_valid     Reset write of stage 8 sent to the   Not reached at the top, 5.7
                                            absent word 12
tile   95   bfe_pair_seq.v:292              ``state == IDLE`` stuck at 1 in      Argument, 5.8
                                            load_round
=====  ===  ==============================  ===================================  ============================

``tests/survivors/run.sh`` makes each mutant copy, and each faulty copy that
shows that a comparison can fail, at run time from the committed RTL by an
exact text substitution (``tests/survivors/mutants.py``). A substitution that
does not match exactly once stops the script. Every item prints the copy, what
was compared and whether it was the same or differed, and the script ends with
``SURVIVORS PASS`` only if every item gives its expected result. It is not part
of CI or of the sign-off bench, and ``make survivors`` runs it. Its three
simulations are listed in the table.

==================  ==========================================  ==========================================
Simulation          Stimulus and comparison                     Not covered
==================  ==========================================  ==========================================
``seq_tb.sv``       ``bfe_pair_seq`` beside a copy with the     The rest of the tile. Reset cuts only at
                    same inputs, every output compared in       sweep limit 4 and every seventh cycle.
                    every cycle (Icarus, four-state). Sweep     start only in IDLE, so mutant 95 is never
                    limits 0 to 7 with below first high after   triggered here. sweep_limit is never
                    each possible test or never, twice with     changed during a tone.
                    other gaps, then 186 tones cut by a reset
                    of one to three cycles at every seventh of
                    their first 1,300 cycles, each followed by
                    a whole tone (266,731 cycles). It also
                    records the issue pattern and the port-3
                    writes of the unchanged module.
``tile_tb.sv``      ``bfe_tile`` beside a copy with mutant 27,  Other tones and reset lengths, sweep
                    and beside an unchanged copy (Verilator).   limits other than 4, nonzero thresholds,
                    Tone 5 is loaded, rst_n is low for one      drain backpressure.
                    cycle at each of 140 delays, and tone 6
                    follows with beat 0 in the first cycle
                    after it and beat 1 after one or two idle
                    cycles (280 trials).
``tile_probe.sv``   Bound into every tile of the testbench for  Any traffic beyond the 12 runs. The
                    its 12 runs (Verilator). Counts load beats  probe watches the conditions under which
                    that reach the load unit outside ACCEPT     the mutants act, not the mutants, and is
                    (103) and starts that reach the sequencer   two-state.
                    outside IDLE (95).
==================  ==========================================  ==========================================

The hazards of ``bfe_pair_seq`` are fixed latencies, so its issue pattern
depends on no data, only on the sweep limit and on the DECIDE state at which
below first rises, which ends the tone. ``seq_tb.sv`` runs every such pattern,
and this is what "every issue pattern" means in 5.4 and 5.6. The faulty copies
are listed in the next table.

==============  ================================================================
Copy            Change
==============  ================================================================
bad 317         No sweep increment at line 317 of ``bfe_pair_seq``
bad 102         w1_round advanced on a single issue
bad angle       No angle write from unit 1
bad single      ``bfe_hazard`` without the half test for real parts
bad stall       ``bfe_hazard`` without the second element of rotr
bad port 3      ``bfe_writeback`` without the real-half enable
bad busy        ``bfe_sched`` never marks a tile busy, and ``bfe_tile_load``
                never waits for its release
==============  ================================================================

The items and their results on the RTL after commit 44d9a25 are given in the
table. A run of the script took 4 min 44 s with three threads, of which the
two builds of the testbench took about two minutes.

==============  ================================================  ========  ==============
Copy            Compared                                          Expected  Result
==============  ================================================  ========  ==============
mutant 93       Sequencer outputs                                 Same      Same
mutant 102      Sequencer outputs, w1_round in RUN                Same      Same
mutant 95       Sequencer outputs                                 Same      Same
mutant 27       Sequencer outputs                                 Differs   Differs
mutant 27       Angles read before their first write after a      Same      Same
                reset
bad 317         Sequencer outputs                                 Differs   Differs
bad 102         Sequencer outputs, w1_round in RUN                Differs   Differs
bad angle       Angles read before their first write              Differs   Differs
unchanged       Single issues and stalls against 5.4, port-3      Same      Same
                real writes to entry 24 or 26 (none)
bad single      Single issues against 5.4                         Differs   Differs
bad stall       Stalls against 5.4                                Differs   Differs
bad port 3      Port-3 real writes to entry 24 or 26              Differs   Differs
mutant 27       Tile ports                                        Differs   25 of 280
                                                                            trials
unchanged       Tile ports                                        Same      Same
unchanged       Load unit state at each beat, sequencer state at  Same      Same, all 12
                each start, in every tile                                   runs pass
bad busy        Load unit state at each beat, sequencer state at  Differs   Differs
                each start
==============  ================================================  ========  ==============

5.1 Negative saturation in lane 3
---------------------------------

Lane 3 of ``bfe_writeback`` carries the second element of unit 1, the
imaginary part of a rotc on unit 1 and d of a tandem operation. The reference
model, with the values of lane 3 followed, showed that no tone of the cases
drove it below -32768 before saturation. Tone 0 of the second case
(``tests/cases/README.rst``) keeps V a phased permutation, so its nonzero
elements keep unit magnitude, and in the third round of the fourth sweep the
rotc of V[3][2] on unit 1 (entry 45) gives an imaginary part of -32769, which
lane 3 saturates to -32768. ``test=soundings`` sends the tone to tile 0 in its
fourth sounding (Nb 8, tone order), and the random gaps of
``test=backpressure`` with seed 2 happen to send it there as well. The mutant
check records the second run, and each fails with the mutant on::

    test=backpressure, seed 2
    BENCH FAIL t=15707.500 ns: report beat 187 (position 74, tone 0, Nb 5): expected 08408bcd00220000, seen 08408bcd00240000

    test=soundings
    BENCH FAIL t=29604.500 ns: report beat 3 (position 0, tone 0, Nb 8): expected 000081ff00000000, seen 000090ff00000000

5.2 Survivor 25
---------------

The four terms of the partial sum are y_wide shifted left by 15, 13, 10 and 7
bits. Each is a multiple of 2^7, and so is their sum and difference modulo
2^34. Bit 0 of the partial sum is therefore 0 in every cycle.

5.3 Survivor 93
---------------

Line 314 is taken only when the last sweep ends, and it also sets segment_sv.
sweep is read only through at_limit, and at_limit only together with
sweep_end, which is low while segment_sv is high. In RUN with segment_sv high
the only branch left leads to IDLE, and segment_sv falls again only on start,
which clears sweep, or on reset, which clears both. The value written by line
314 is therefore never read. In ``seq_tb.sv`` the copy with the mutant gives
the same outputs in every cycle, and the copy without the increment of line
317 differs.

5.4 Survivor 102
----------------

w1_round is read only when a single issue moves the second window entry into
the first. The mutant changes the value loaded into w1_round only in a cycle
with no window load and no double issue, and only where round_a differs from
w1_round. Within a round's stream this needs w0 at entry 68, the only place
where the fetch of w0 + 2 crosses into the next round while w1 (entry 69) does
not.
In every issue pattern entries 68 and 69 issue together. Single issues occur
only at entries 2, 3, 6, 11, 40, 41 and 50 to 53, and stalls only with w0 at
entries 4, 18, 20, 24, 30, 32, 34, 36 and 50. Outside RUN the next window
change is a load, which rewrites w1_round. ``seq_tb.sv`` checks the lists of
single issues and stalls on the unchanged module. With the mutant, w1_round
differs from that of the unchanged module only outside RUN (371 cycles of the
run) and every output is the same, whereas advancing w1_round on a single
issue changes both.

5.5 Survivor 103
----------------

``bfe_bcast`` raises ld_valid for tile k only for the four beats of a load
that ``bfe_sched`` assigned to k while k was idle. The scheduler marks k busy
at the assignment and idle again only on the drain's release of k, which
follows the tile's dr_last through the column and capture registers. The
tile's load unit returns to ACCEPT on the edge after dr_last and leaves it only
after four beats. A core reset or a cancelled sounding resets the scheduler
and the broadcast before or with the tiles, and after it the first beat needs
four H beats stored and seven more registers. ld_valid therefore never reaches
a load unit outside ACCEPT, where the comparison is 1 anyway. The probe of
``tests/survivors/tile_probe.sv`` sees no such beat in any tile in the 12 runs
of the testbench, and at least 17 cycles between a tile leaving reset and its
next beat. It counts nothing before the tile's reset has first acted, because
the state registers start undefined. With the bad busy copy it counts such
beats in the workload run. A tile on its own would see the change, since its
datasheet lets it ignore ld_valid while busy.

5.6 Survivor 5
--------------

Entry 26 is V[2][2]. With the mutant its real half takes a port-3 real write
addressed to entry 24 (V[2][0]) and misses one addressed to entry 26. Port 3
writes the second element of unit 1. In every issue pattern the real halves
of the two-element V rotations (entries 54 to 69) issue on unit 0 and the
imaginary halves on unit 1, and a rotr on unit 1 writes its imaginary half
only. The real writes of port 3 come from vec2 and the tandem operations,
which address A (entries 5, 7 and 10 to 15 in ``seq_tb.sv``), and the loads
write port 3 only to column 3 (entries 3, 7, 11, 15, 19, 23, 27 and 31). No
real write on port 3 addresses entry 24 or 26. ``seq_tb.sv`` decodes the
writes of the unchanged sequencer through ``bfe_writeback`` and finds no
port-3 real write to either entry, and finds such writes with the bad port 3
copy. The register file with the mutant is not simulated, and the load writes
are taken from the RTL of ``bfe_tile_load``.

5.7 Survivor 27
---------------

Stage 8 of ``stage_valid`` keeps its valid bits while the tile is in reset and
passes them to stage 9 on the first edge after it. The operation then in stage
8 can write its angle during the reset, and two cycles after the reset the
writeback can store a result under the address and kind of a later operation,
since those stage registers have no reset. Every round writes each angle
before it reads it, and every tone rewrites all 32 register-file entries with
its load beats and its V initialization, so the stray write is harmless unless
a load beat is written before it. At the top a tile leaves reset two cycles
after the broadcast when rst_n is released, and six cycles before it after a
cancelled sounding, and the first load beat needs four stored H beats and
seven registers more. ``seq_tb.sv`` finds no angle read before its first
write after a reset with the mutant, and finds such reads with the bad angle
copy. It also shows that the mutant changes the sequencer's outputs.

At the tile's own ports the mutant is visible. ``tile_tb.sv`` gives different
outputs at the tile's ports in 25 of its 280 trials, all with two idle cycles
before beat 1, and none beside an unchanged tile. The tile has no bench of its
own, so this stays unchecked (section 7).

5.8 Survivor 95
---------------

After a reset the load unit, the sequencer and the drain are idle, since one
reset acts on all three. ``bfe_tile_load`` raises start once per tone, in
NORM, which it reaches only from ACCEPT after four beats, and then waits in
HOLD for dr_last. The drain is idle until the sequencer raises done, which it
does as it enters IDLE, and then sends one packet whose dr_last releases the
load unit. The next start therefore follows the done of the tone before it,
and the sequencer leaves IDLE only on start. Every start finds the sequencer in
IDLE, where the comparison is 1 anyway. The probe of 5.5 sees no start
outside IDLE in the 12 runs, and sees such starts with the bad busy copy. In
``seq_tb.sv`` the copy with the mutant gives the same outputs, but that bench
raises start only in IDLE and so never triggers the mutant.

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
- The 8 pclk window for a core event is shorter than the 46 ns that the
  interface document allows for an event that arrives while the transfer of
  an earlier one is under way. No run raises two events that close together
  outside a reset, so that case is not exercised.
- A write to CMD in the pclk cycle in which an earlier command is taken is
  not forced, by the testbench or by the command check of section 8.1.
- Mutants 27 and 103 would show at the tile's own ports (27 as different
  outputs after a one-cycle reset between tones, 103 as a beat taken while
  the tile is busy). The tile has no bench of its own, so neither is checked
  there, and at the top they rest on the arguments of 5.5 and 5.7.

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
``tests/cmd/run.sh``            Ignored commands at the ports of bfe_top, on the RTL  Section 8.1
                                and on a copy with a one-line fault of the command
                                register (Verilator)
==============================  ====================================================  ================================

The top's scan flush is two-state, so an unknown value at the top is seen
only as a net with two drivers. In shift mode the flat timing leaves
``test_mode`` free, because OpenSTA passes no rising edge through a clock
gate whose test enable is held high.

8.1 Ignored commands
--------------------

``tests/cmd/bfe_top_cmd_tb.sv`` drives the ports of ``bfe_top`` with its 12
tiles, clk at 1.0 ns and pclk at 5.0 ns, through the cases in the table.
After each write of CMD it waits 100 ns, against the 34 ns in which the core
acts on a command (``doc/interface.rst`` 6.1), and reads STATUS over APB.
Report beats are counted in every cycle, and h_ready is watched through
cases 5 and 6. H elements are random values from -8192 to 8191, and the
configuration keeps its reset values (Nb 4, sweep limit 4). The last line is
``CMD PASS`` or ``CMD FAIL``.

====  ==============================  =======================  ==========================================
Case  State                           Stimulus                 Expected
====  ==============================  =======================  ==========================================
1     Drop state after the resets,    CMD = 0x2 (SV_RELEASE)   STATUS.DROP stays 1, SV_OWNED 0
      store not owned
2     Same                            CMD = 0x0                STATUS.DROP stays 1, SV_OWNED 0
3     Same                            One sounding of 456      No report beat; STATUS.DROP 0 and
                                      beats, h_last on 455     SV_OWNED 0 2,000 cycles later
4     Idle                            One sounding             228 report beats with one rpt_last,
                                                               STATUS.SV_OWNED 1, IRQ_STATUS.REPORT_DONE
5     Store owned, not in the drop    CMD = 0x1 (RESYNC)       STATUS.SV_OWNED stays 1, DROP 0, h_ready
      state                                                    low
6     Same                            CMD = 0x0                STATUS.SV_OWNED stays 1, DROP 0, h_ready
                                                               low
7     Same                            CMD = 0x2 (SV_RELEASE)   STATUS.SV_OWNED 0 and h_ready high
                                                               100 ns after the write
====  ==============================  =======================  ==========================================

``tests/cmd/run.sh`` (``make cmd-check``, part of ``make test`` and so of
CI) builds the bench once on the RTL and once on each faulty copy, which
``tests/survivors/mutants.py`` makes from the committed RTL by an exact text
substitution. The one copy, ``cmd_or``, takes line 157 of
``rtl/top/bfe_apb_regs.v`` with ``cmd_pending | {2{~cmd_taken}}`` in place
of ``cmd_pending & {2{~cmd_taken}}``, so that a write to CMD sends both
commands unless cmd_taken is high in its cycle. The RTL must end with
``CMD PASS`` and print no ``FAIL`` line, and each copy must end with
``CMD FAIL``; the script then ends with ``CMD CHECK PASS``, and otherwise with
``CMD CHECK FAIL`` and exit status 1. A copy whose text is not found exactly
once, a build that fails and a run that prints neither line fail the script.

On the RTL of ``ad3cbec`` the bench passes in 12 us of simulated time, and
the copy ``cmd_or`` fails cases 1, 2, 3, 5 and 6 (its first report starts
from the sounding of case 3). The script was seen to fail twice on a tree
with that fault written into ``rtl/top/bfe_apb_regs.v`` itself: the copy
could not be made, and, with no copy listed, the RTL run ended with
``CMD FAIL`` (``runs/probes_s22/issue42/``).

The bench does not force a write to CMD in the pclk cycle in which an
earlier command is taken, so the term ``& {2{~cmd_taken}}`` is not checked
on its own. Without it that command would be sent again, and a second
RESYNC or SV_RELEASE acts only if the drop state or firmware's ownership
of the store has begun again within about 34 ns. A write to CMD while
STATUS.CORE_RESET reads 1 is the locked testbench's ``test=core_reset``.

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

