.. ===========================================================================
.. interface.rst : ports, protocols and registers of Luverne-BFE
.. ===========================================================================

=========================================
Luverne-BFE interface
=========================================

1 Overview
==========

Luverne-BFE receives the channel estimates of one sounding (114 tones, a 4x4
complex matrix each) on a 128-bit valid/ready stream, computes the V matrix of
every tone and streams the quantized non-compressed beamforming report on a
64-bit valid/ready stream. Firmware configures the block and reads the
singular values over APB. A 289-bit soft-bit bus passes through the block with
a fixed latency.

Every port of ``bfe_top`` is listed below. Times are given in cycles of the
clock named in the table. All valid/ready streams complete a transfer on a
rising edge of ``clk`` at which both valid and ready are high.

2 Ports of bfe_top
==================

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
clk            in     1      Core clock, 1.0 GHz
rst_n          in     1      Core reset, active low, asynchronous input
pclk           in     1      APB clock, 200 MHz, asynchronous to clk
presetn        in     1      APB reset, active low, asynchronous input
scan_en        in     1      Scan shift enable, 0 in functional mode
test_mode      in     1      Test mode, 0 in functional mode
scan_in        in     5      Scan chain inputs (chains 0-3 clk, chain 4 pclk)
scan_out       out    5      Scan chain outputs
=============  =====  =====  ================================================

2.2 H input (clk)
-----------------

The H input carries one row of one tone per beat. The table lists its ports.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
h_valid        in     1      Beat valid
h_ready        out    1      Beat accepted when high with h_valid
h_data         in     128    One row of H
h_last         in     1      High on the last beat of a sounding
=============  =====  =====  ================================================

A sounding is exactly 456 beats. Beat n (0 to 455) holds row r = n mod 4 of
tone t = n div 4. Element H[r][c] occupies ``h_data[32c+15:32c]`` (real part)
and ``h_data[32c+31:32c+16]`` (imaginary part), each a signed Q1.15 value.
h_last must be high on beat 455 and low on every other beat. Gaps of any
length are allowed between beats.

2.3 Report output (clk)
-----------------------

The report output carries the quantized V matrices. The table lists its ports.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
rpt_valid      out    1      Beat valid
rpt_ready      in     1      Beat accepted when high with rpt_valid
rpt_data       out    64     Report bits
rpt_last       out    1      High on the last beat of a report
=============  =====  =====  ================================================

2.4 APB (pclk)
--------------

The APB slave follows the AMBA 3 APB protocol with wait states and error
response. The table lists its ports.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
apb_psel       in     1      Select
apb_penable    in     1      Enable (access phase)
apb_pwrite     in     1      Write when high
apb_paddr      in     12     Byte address, bits [1:0] are ignored
apb_pwdata     in     32     Write data
apb_prdata     out    32     Read data, valid when apb_pready is high
apb_pready     out    1      Transfer ends in this access cycle
apb_pslverr    out    1      Error response, valid when apb_pready is high
irq            out    1      Interrupt, level, active high, pclk domain
=============  =====  =====  ================================================

2.5 Pass-through (clk)
----------------------

The pass-through bus is a plain register stage. The table lists its ports.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
pt_in          in     289    Soft bits from the MIMO detector
pt_out         out    289    Soft bits to the LDPC decoder
=============  =====  =====  ================================================

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk`` cycles. The stage
has no reset and no enable, and neither reset changes it.

3 Function
==========

3.1 Sounding
------------

The block handles one sounding at a time. The first beat of a sounding copies
the configuration (Nb, sweep limit and threshold) into the sounding register,
and the whole sounding uses only that copy. Tones are handed to the tiles in
tone order while H is still arriving. The report streams in tone order, but
its first beat is sent only after beat 455 has been accepted with h_last, so a
sounding that turns out malformed never produces a partial report.

h_ready is low from the acceptance of beat 455 until the last report beat has
been accepted. After a report the singular-value store belongs to firmware,
and h_ready stays low until firmware writes ``CMD.SV_RELEASE``. This keeps
the values of one sounding intact while they are read.

3.2 V matrix and singular values
--------------------------------

For each tone the block computes H = U S V^H with the singular values in
descending order. V is reported with its columns in that order. The phase of
each column of V is not normalized. Each element of V is a Q1.15 value before
quantization.

Singular values are stored as unsigned Q3.13 values (value / 8192) in H's
scale, four per tone: ``{sigma_3, sigma_2, sigma_1, sigma_0}`` with sigma_0
the largest.

3.3 Report format
-----------------

A report is one continuous bit stream. For tone 0 to 113, for row m 0 to 3
and column n 0 to 3 of V, the real part and then the imaginary part of
V[m][n] are appended, each as an Nb-bit two's complement value, least
significant bit first. Beat k carries stream bits 64k to 64k+63, with
``rpt_data[i]`` holding bit 64k+i. Unused bits of the last beat are 0.

Each Q1.15 value x (an integer from -32768 to 32767) is quantized with
k = 16 - Nb as q = sign(x) * ((abs(x) + 2^(k-1)) >> k), rounding half away from
zero, and then saturated to +/-(2^(Nb-1) - 1).

The number of beats per report follows from Nb, as the table shows.

=====  ==============  ================
Nb     Bits per tone   Beats per report
=====  ==============  ================
4      128             228
5      160             285
6      192             342
8      256             456
=====  ==============  ================

rpt_valid may fall between beats while a tone is still being computed, and
for one cycle in every tone at Nb 5.
rpt_data and rpt_last hold while rpt_valid is high and rpt_ready is low.

3.4 Malformed soundings
-----------------------

The block checks the position of h_last. The outcomes are given in the table.

===================================  ============================================
Case                                 Outcome
===================================  ============================================
h_last on beat n < 455               Beats 0 to n are taken as a sounding that
                                     ended early. IRQ_STATUS.H_ERROR is set,
                                     no report is sent and all tile work of the
                                     sounding is cancelled. The next beat
                                     starts a new sounding once the tiles are
                                     idle.
h_last low on beat 455               IRQ_STATUS.H_ERROR is set, no report is
                                     sent and tile work is cancelled. The block
                                     enters the drop state.
Drop state                           Beats are accepted and discarded up to
                                     and including the next beat with h_last.
                                     ``CMD.RESYNC`` also leaves the drop state.
===================================  ============================================

The drop state is also entered when rst_n is released, because the H source
is not reset with the block and may be in the middle of a sounding. Firmware
that knows the source to be idle (for example after power-up) writes
``CMD.RESYNC`` once STATUS.CORE_RESET reads 0, so that the next sounding is
not discarded; a command written while it reads 1 is ignored. STATUS.DROP
shows the state.

3.5 Report budget
-----------------

At a sweep limit of 4 or less the last report beat is accepted at most 14,000
``clk`` cycles after beat 455, with rpt_ready held high. REPORT_CYCLES holds
the measured figure of the last report, counted from the edge that accepts
beat 455 to the edge that accepts the last report beat. A report that takes
longer sets IRQ_STATUS.OVERRUN. Sweep limits 5 and 6 are legal and take
about 1.25 and 1.5 times as long.

4 Shared resources and ordering
===============================

Several requests can meet on one memory or register. The outcome of each case
is given in the table. Where the order is free, either outcome is correct and
a test must accept both.

====================================  ==============================================
Requests that meet                    Outcome
====================================  ==============================================
H write and load read in one H bank   The H write goes first. The load read waits,
in one cycle                          and the tile takes its four load beats with
                                      gaps.
Drain writes and report reads on      The drain write goes first. A tone is
the V store                           reported only after both of its words are
                                      written.
Drain write and APB read on the       The drain write goes first. The APB read adds
singular-value store                  wait states.
Several tiles finish in one cycle     The drain grants them round-robin. The order
                                      of their writes is free. The report keeps
                                      tone order.
CTRL or THRESHOLD written during a    The shadow copy in the core takes the new
sounding                              value. The running sounding keeps its
                                      sounding register. The next sounding uses
                                      the new value.
IRQ_STATUS bit written with 1 in the  The new event wins and the bit stays set.
cycle in which its event occurs
CMD.RESYNC outside the drop state     Ignored.
CMD.SV_RELEASE while the store is     Ignored.
not owned by firmware
====================================  ==============================================

5 Registers
===========

Registers are 32 bits wide, on the APB clock, and reset by presetn. Fields not
listed read 0 and ignore writes. The register map is given in the table.

=========  ==============  ======  ============================================
Offset     Name            Access  Description
=========  ==============  ======  ============================================
0x000      CTRL            RW      Configuration
0x004      THRESHOLD       RW      Off-diagonal threshold
0x008      CMD             WO      Commands, reads 0
0x00C      STATUS          RO      State of the core
0x010      IRQ_STATUS      W1C     Interrupt events
0x014      IRQ_ENABLE      RW      Interrupt enables
0x018      SOUNDINGS       RO      Reports completed (core domain)
0x01C      REPORT_CYCLES   RO      Report time of the last report (core domain)
0x020      TILE_CYCLES     RO      Tile occupancy of the last sounding (core domain)
0x800      SV window       RO      Singular values, two words per tone
=========  ==============  ======  ============================================

The fields of each register are listed below.

===============  ======  ============  =======  ==============================================
Register         Bits    Field         Reset    Description
===============  ======  ============  =======  ==============================================
CTRL             1:0     NB_SEL        0        Nb: 0 for 4, 1 for 5, 2 for 6, 3 for 8
CTRL             6:4     SWEEPS        4        Sweep limit, 1 to 6 (0 acts as 1, 7 as 6)
THRESHOLD        15:0    VALUE         0        Ends a tone when the largest off-diagonal part
                                                after a sweep is below it (unsigned, in Q1.15
                                                LSBs of the normalized matrix, so 0x8000 and
                                                above end every tone after its first sweep).
                                                0 never ends a tone early.
CMD              0       RESYNC        0        Leave the drop state
CMD              1       SV_RELEASE    0        Return the singular-value store to the core
                                                and allow the next sounding
STATUS           0       CFG_SYNCED    0        The core's shadow copy equals CTRL and
                                                THRESHOLD
STATUS           1       DROP          0        The H input is in the drop state
STATUS           2       BUSY          0        A sounding is in progress
STATUS           3       SV_OWNED      0        Firmware owns the singular-value store
STATUS           4       CORE_RESET    1        The core is in reset
IRQ_STATUS       0       REPORT_DONE   0        The last beat of a report was accepted
IRQ_STATUS       1       H_ERROR       0        A misplaced or missing h_last was seen
IRQ_STATUS       2       OVERRUN       0        A report took more than 14,000 cycles
IRQ_ENABLE       2:0     ENABLE        0        irq is the OR of IRQ_STATUS AND IRQ_ENABLE
SOUNDINGS        15:0    COUNT         0        Reports completed, wraps, reset by rst_n
REPORT_CYCLES    15:0    CYCLES        0        See 3.5, reset by rst_n
TILE_CYCLES      23:0    CYCLES        0        Sum over all tiles of the cycles in which busy
                                                was high, from the first beat of the last
                                                sounding to its last report beat, reset by
                                                rst_n. Divided by 114 it gives the mean cycles
                                                per tone.
===============  ======  ============  =======  ==============================================

STATUS bits are synchronized from the core and lag it by up to three pclk
cycles. Their values while presetn is low are not defined.

The singular-value window holds tone t at offset 0x800 + 8t: the word at
0x800 + 8t is ``{sigma_1, sigma_0}`` and the word at 0x804 + 8t is
``{sigma_3, sigma_2}``, each sigma in bits [15:0] and [31:16] respectively.
Tones 0 to 113 are mapped.

5.1 Access timing and errors
----------------------------

Registers in the pclk domain answer with apb_pready high in the first access
cycle (no wait state). SOUNDINGS, REPORT_CYCLES, TILE_CYCLES and the
singular-value window are read from the core through a request and
acknowledge handshake between the clocks. A counter read has three wait
states and a singular-value read three or four. A core read whose setup phase
begins on the pclk edge that ends the previous core read has two more, and
one that begins a pclk cycle later has one more.

An access whose setup phase begins on the first, second or third pclk edge
after presetn is released waits for the APB logic to leave reset. A
pclk-domain access then has two, one and no wait states, and a core read
three, two and one more than above.

The table gives the accesses that end with apb_pslverr high. Such a write
changes nothing, and such a read returns 0.

=============================================  ==============================
Access                                         Response
=============================================  ==============================
Address not in the register map                pslverr
Write to STATUS, SOUNDINGS, REPORT_CYCLES,     pslverr
TILE_CYCLES or the singular-value window
Singular-value window beyond tone 113          pslverr
Core-domain read while the core is in reset,   pslverr
or when rst_n is asserted during the read
=============================================  ==============================

6 Clocks and resets
===================

6.1 Clocks
----------

clk runs the engine, the pass-through stage and all memories. pclk runs the
APB registers. The clocks are asynchronous, and every signal that crosses
between them passes a two-flop synchronizer or is held data qualified by one.

The table gives the greatest latency of each effect that crosses between the
clocks, at 1.0 GHz and 200 MHz and at any phase between them. A write is
counted from the pclk edge that completes it, and an IRQ event from the clk
edge that accepts the beat that raises it (the H beat for H_ERROR, the last
report beat for REPORT_DONE and OVERRUN). A register shows a result from the
first pclk edge on which a read can begin its setup phase and return it.
After both resets the latency is counted from the later release, and h_ready
rises only in a state that takes beats (section 3.1).

==========================  ===========================  ========
From                        Until                        Latency
==========================  ===========================  ========
Write to CTRL or THRESHOLD  STATUS.CFG_SYNCED shows 1    55 ns
Write to CMD                The core acts on it          34 ns
Write to CMD.SV_RELEASE     h_ready high                 35 ns
IRQ event raised            IRQ_STATUS shows it          46 ns
Release of rst_n            h_ready high                 42 ns
Release of presetn          h_ready high                 24 ns
==========================  ===========================  ========

6.2 Resets
----------

Each reset pin is sampled by a two-flop synchronizer, for assertion and
release alike. h_ready falls on the third clk edge after rst_n is asserted,
and apb_pready on the third pclk edge after presetn is asserted. Each is a
register, and the logic behind it takes its reset one cycle later. A
transfer can therefore complete only on an edge at which the logic behind
the port accepts it, and ready never changes between clock edges.

The minimum lengths and effects of the resets are given in the table.

=========  ==============  ====================================================
Reset      Minimum length  Effect
=========  ==============  ====================================================
rst_n      8 clk cycles    Stops the engine and cancels the sounding. h_ready
                           and rpt_valid fall. A report that was being sent
                           ends without rpt_last, and the sink must discard it.
                           SOUNDINGS, REPORT_CYCLES and TILE_CYCLES clear.
                           Core-domain APB reads end with pslverr. After
                           release the H input is in the drop state. An IRQ
                           event can be lost if it is raised after the
                           assertion or up to 3 clk cycles before it, or up
                           to 32 clk cycles before it when it arrives while
                           the transfer of an earlier event is under way.
presetn    4 pclk cycles   Returns every register to its reset value, clears
                           IRQ_STATUS and ends a pending core-domain read. An
                           IRQ event raised while presetn is asserted is
                           lost, and so can be one raised up to 10 ns after
                           its release.
=========  ==============  ====================================================

Neither reset clears the pass-through stage or the memories.

After either reset the pclk side sends the complete configuration to the
core again. h_ready falls after the assertion of either reset and stays low
until the core has received the complete configuration after both resets
are released, so that no sounding starts with a configuration that differs
from the registers. After presetn is asserted, h_ready falls on the fourth
clk edge after the second pclk edge, before the APB registers take their
reset. A configuration written while the block is idle applies to the next
sounding whose first beat is accepted after STATUS.CFG_SYNCED reads 1 again.

6.3 Test mode
-------------

With test_mode high the reset synchronizers are bypassed, so that rst_n and
presetn act directly, and every clock gate is open. With scan_en high the
scan chains shift. Chains 0 to 3 run on clk through chain 0 to 3 of every
tile in turn and then through the top's own flops. Chain 4 runs on pclk.

7 Tile interface
================

The tile ``bfe_tile`` is a hardened block inside ``bfe_top``. Its ports are
registered next to the pins, except clk, scan_en, test_mode and the scan
chain ends. The table lists them.

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
clk            in     1      Core clock
rst_n          in     1      Synchronous reset from the top, active low
ld_valid       in     1      Load beat valid (one per tile)
ld_data        in     128    Load beat, one row of H in the h_data format
dr_req         out    1      Results ready
dr_grant       in     1      One-cycle grant from the top
dr_valid       out    1      Drain beat valid
dr_data        out    32     Drain beat
dr_last        out    1      Last drain beat
cfg_sweeps     in     3      Sweep limit from the sounding register
cfg_threshold  in     16     Threshold from the sounding register
busy           out    1      The tile holds a tone
scan_en        in     1      Scan shift enable
test_mode      in     1      Test mode
scan_in        in     4      Scan chain inputs
scan_out       out    4      Scan chain outputs
=============  =====  =====  ================================================

A tone is loaded as four beats of ld_valid carrying rows 0 to 3 in order,
with gaps allowed. The top loads only an idle tile. When the tile has
finished it raises dr_req. The top grants one tile at a time. After the
grant the tile lowers dr_req and sends 18 beats on consecutive cycles, and
the top accepts every beat. Beats 0 to 15 carry V[m][n] (beat 4m+n) as
``{Im, Re}`` in Q1.15, with the columns already in descending order of the
singular values. Beat 16 carries ``{sigma_1, sigma_0}`` and beat 17
``{sigma_3, sigma_2}`` in unsigned Q3.13 and H's scale. dr_last is high on
beat 17, and busy falls after it.

The top cancels the work of every tile by holding their rst_n low for at
least two cycles.
