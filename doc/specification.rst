.. ===========================================================================
.. specification.rst : Luverne-BFE block specification
.. ===========================================================================

=========================================
Luverne-BFE specification
=========================================

1 Design
========

Luverne-BFE computes the non-compressed V-matrix beamforming feedback of an
802.11n beamformee for one 40 MHz sounding of 114 tones. The channel estimate
of each tone is a 4x4 complex matrix with 16-bit I and Q. A tone scheduler
hands each tone to one of ``NUM_TILES`` identical SVD tiles (12, see 8.1). Each
tile runs a two-sided complex Jacobi SVD on two pipelined CORDIC units and
returns V and the four singular values. The top quantizes V, stores it in tone
order and streams the report on a 64-bit output. Firmware reads the singular
values over APB and computes the SNR fields of the report itself. A 289-bit
soft-bit bus from the MIMO detector to the LDPC decoder crosses the block in
two register stages.

The block is built in the ASAP7 PDK. Synthesis uses OpenROAD-flow-scripts and
every later stage is a Tcl script of this project (``flow/``). The ports,
registers and protocols are given in the interface datasheet
(``doc/interface.rst``), the tile's algorithm and number formats in the tile
datasheet (``doc/tile.rst``), and the top's units in ``doc/top.rst``.

1.1 Targets
-----------

The targets of the block are given in the table. Each one is checked by the
``signoff`` command or, where that does not measure it, by a script of this
project.

=======================================  ===========================================
Target                                   Value
=======================================  ===========================================
Core clock clk                           1.0 GHz (25 times the 40 MHz sample rate)
APB clock pclk                           200 MHz, asynchronous to clk
Scan shift clocks                        100 MHz on clk and pclk
Setup and hold uncertainty               30 ps and 8 ps
Setup corner                             SS, 0.63 V, 100 C, 5% OCV
Hold corners                             SS and FF
Report time                              at most 14,000 clk cycles from beat 455 to
                                         the last report beat, sweep limit 4
SLVT share                               at most 25% of the cells, LVT free
Starting utilization                     tile 50%, top 52%
Channels between tiles                   at most 12 um
Static IR drop                           3% per rail, 1% in the tile and 2% at the top
Modes                                    func and shift, full scan, clock gating
=======================================  ===========================================

2 Function
==========

2.1 Sounding flow
-----------------

H arrives as 456 beats of one row each. Tone t is written to H bank t mod 2.
As soon as its four rows are stored, the scheduler hands the tone to the
lowest-numbered idle tile, and the broadcast path reads the rows and sends
them to that tile as four load beats. The tile normalizes the tone, runs the
Jacobi sweeps, measures and sorts the singular values and raises its drain
request. The drain path grants the tiles in round-robin order, quantizes the
18-beat packet and writes two words of V and one word of singular values.
After beat 455 the report path reads V in tone order, as tones complete, and
packs the report beats.

2.2 Configuration
-----------------

CTRL and THRESHOLD live in the pclk domain. A shadow copy in the core follows
them through a four-phase handshake with held data. The first beat of a
sounding copies the shadow into the sounding register, and the tiles, the
quantizer and the report use only that copy until the report ends. A write
during a sounding therefore applies to the next one.

2.3 Algorithm
-------------

Each tile computes the SVD of the normalized tone with the cyclic parallel
Jacobi ordering (1,2)(3,4), (1,3)(2,4), (1,4)(2,3). One sweep is three rounds
of two disjoint pairs. For each pair the 2x2 block is first triangularized by
a complex left rotation, made real by phase factors on the left and the
right, and then diagonalized by the two real rotations of a real 2x2 SVD.
This step is complete for any complex 2x2 block. A step built only from the
four element phases is not, because arg a + arg d - arg b - arg c does not
change under diagonal phase factors. The exact operations, number formats and
schedule are in ``doc/tile.rst``.

3 Throughput
============

The report budget of 14,000 cycles is counted from the acceptance of beat 455
to the acceptance of the last report beat, with rpt_ready high and a sweep
limit of 4. At full input rate the first NUM_TILES tones start during the H
stream. With T cycles per tone, the last of the ceil(114 / NUM_TILES) waves
ends about ceil(114 / NUM_TILES) * T - 456 + 4 * NUM_TILES cycles after beat
455, and the report follows within a few tens of cycles because it streams as
tones complete.

The table gives the cycles per tone that each legal tile count allows, with
the 1,300 cycles a tone that the requirements estimate. The tile as built
takes 804 cycles from its first load beat to its drain request, so 12 tiles
leave a wide margin.

=========  =================  ==================  ===========================
Tiles      Tones per tile     Allowed T (cycles)  Report at T = 1,300
=========  =================  ==================  ===========================
12         10                 about 1,440         about 12,600
14         9                  about 1,600         about 11,300
16         8                  about 1,800         about 10,000
=========  =================  ==================  ===========================

The tile's schedule and its measured cycles per tone are in ``doc/tile.rst``.
The workload run of the top-level testbench prints ``FIGURE report_cycles``
and ``FIGURE tone_cycles`` (TILE_CYCLES divided by 114). With 12 tiles it
measured 8,094 report cycles and 839 busy cycles a tone at commit 31ddfaa
(``signoff run signoff/bfe_top.toml --only lock,design,bench,coverage``).

Sweep limits 5 and 6 take about 1.25 and 1.5 times as long and can exceed the
budget. IRQ_STATUS.OVERRUN flags a report that took more than 14,000 cycles.

4 Units
=======

The units of the top are listed in the table.

================  ==================================================================
Module            Function
================  ==================================================================
bfe_h_in          Beat and tone count, h_last check, drop state, write to the H bank
bfe_h_store       Two 256x128 SRAMs, even tones in bank 0 and odd tones in bank 1
bfe_sched         Next tone to the lowest-numbered idle tile, tone table per tile
bfe_bcast         128-bit load bus with one ld_valid per tile
bfe_drain         Round-robin grant over the tiles' drain requests
bfe_quant         Quantizer to Nb bits and packing of one tone into two words
bfe_v_store       256x128 SRAM, two words per tone in tone order
bfe_sv_store      128x64 SRAM, four singular values per tone
bfe_report        Report packing into 64-bit beats, report counters
bfe_apb_regs      APB registers and interrupt (pclk domain)
bfe_cdc           Configuration, command, status and read crossings
bfe_sounding      Sounding register
bfe_passthru      Two-cycle pass-through stage
bfe_reset_sync    Reset synchronizer with test bypass
================  ==================================================================

The units of the tile are listed in the table.

================  ==================================================================
Module            Function
================  ==================================================================
bfe_regfile       32 x 32-bit flops, a clock gate per entry, four read and four
                  write ports
bfe_cordic        Vectoring or rotation per operation, 18-bit, 14 micro-rotations
                  in 7 stages, fixed gain correction
bfe_pair_seq      Cyclic parallel ordering, operation issue, register scoreboard
bfe_angle         Angle sums and halves for the 2x2 step
bfe_offdiag       Largest off-diagonal part after each sweep against the threshold
bfe_writeback     Round half up and saturation to Q1.15 on four write ports
bfe_tile_drain    Singular values, descending sort, drain packet
================  ==================================================================

5 Memories
==========

The four SRAMs are kit macros behind the wrappers ``bfe_sram_256x128`` and
``bfe_sram_128x64``. Their Liberty views are typical only, so the constraints
derate them by 10% late at the slow corner and by 10% early at the fast
corner. Every figure that rests on them is an estimate.

================  ==================  ===============  ===========  ============
Instance          Macro               Size (um)        Orientation  Use
================  ==================  ===============  ===========  ============
H bank 0          fakeram_256x128     16.72 x 84.0     MY           H, even tones
H bank 1          fakeram_256x128     16.72 x 84.0     R0           H, odd tones
V store           fakeram_256x128     16.72 x 84.0     MY           quantized V
SV store          fakeram7_128x64     16.72 x 21.6     R0           singular values
================  ==================  ===============  ===========  ============

The macros are single-ported and need about 50 ps of hold on every input at
every corner. ce_in is asserted only on an access.

6 Clocks, resets and test
=========================

6.1 Clocking
------------

clk enters at the centre of the south edge. A short early branch feeds the
port registers, the pass-through stages and the SRAM clock pins, all in the
south strip, with an insertion delay of about 150 ps at SS. A balanced trunk
runs up the middle channel and ends in an H to the 12 tile clock pins, which
sit at the centre of each tile's south edge. The array-interface registers of
the top (the per-column load copies, ld_valid, the drain's column-foot
registers and tile status) hang on the trunk and are balanced against the
tiles' internal flops to within 30 ps. The step between the two branches falls
on the broadcast register into the column copies and on the drain's column
registers into the capture register.

pclk has its own small tree in the south strip centre. Every crossing between
the clocks uses a two-flop synchronizer or held data qualified by one.

6.2 Resets
----------

rst_n passes a two-flop synchronizer, and presetn one in each clock domain,
for assertion as well as release, so that no register behind them samples a
reset edge inside its setup window. The ready outputs of the domain fall on the edge after the
synchronizer asserts, and the logic behind them resets one cycle later, so no
transfer completes while that logic is in reset. The tiles take a registered
copy of the core reset. The minimum lengths (rst_n 8 clk cycles, presetn 4
pclk cycles) and the effect of each reset are given in the interface
datasheet, section 6.

6.3 Scan
--------

Scan is full at both levels. ASAP7 scan flops have no asynchronous reset, so
every flop except the reset synchronizers uses a synchronous reset or
none. Clock gates are ICGs whose test enable is scan_en OR test_mode. The
tile has four chains. The top has four clk chains, each of which runs through
the top's own flops and then through the same chain of every tile, and one
pclk chain. A chain crosses between the top and a tile only through a lockup
latch.

7 Timing budget
===============

At SS with 5% OCV and 30 ps of setup uncertainty about 840 ps remain for logic
and flop overhead in each stage. The longest intended paths are the register
file read (a 32:1 mux of 32 bits whose selects drive 1,024 loads) and a CORDIC
stage of two micro-rotations (two 18-bit additions in series). Paths between
the top and a tile split the period 60% on the top side and 40% inside the
tile, so the tile's ports carry 600 ps of input and output delay. The
pass-through registers sit at the west and east ends of the south strip, next
to their pins, and the register-to-register path crosses the strip in one
cycle.

8 Floorplan
===========

Utilization is counted as the flow counts it: standard cells and macros over
the core area. The tile starts at 50% and the top at 52%, with the SRAMs and
the tile blocks counted in the top's figure. The estimates in the table are
replaced by measured cell areas at RTL freeze.

==========================================  ==========================================
Item                                        Estimate
==========================================  ==========================================
Tile cells and cell area                    24,000 cells, 3,300 um2
Tile core at 50%                            106 x 62 um
Top's own cells and cell area               12,000 cells, 1,600 um2
SRAM area                                   3 x 1,404 + 361 = 4,570 um2
Top content with 16 tiles                   16 x 6,572 + 1,600 + 4,570 = 111,300 um2
Top core at 52% and 1.1:1                   about 486 x 442 um
==========================================  ==========================================

The plan's array was 4 x 4 with channels of 10 um, all tiles R0, inset 16 um
from the west and east core edges and flush with the north edge. With 12
tiles (8.1) the array is four tiles wide and three high, and the tile is
reshaped to about 145 x 107 um so that the array fills the 1.1:1 outline at
52% with the same insets. The rest of the height is the south strip for the
SRAMs and the top's logic. The SRAMs sit flush with the south core edge. The
two H banks face each other in the west half with the H input logic between
them. The V store and the singular-value store face each other in the east
half with the quantizer and report logic between them. The array interface
sits at the centre of the strip under the middle channel.

Tiles route on M1 to M5, with their pins on M5 along the south edge. The top
routes up to M7, crosses the tiles on M6 and M7 and places repeaters only in
the channels and margins. Top pins are on M5 on the south edge (H input in
the west half, report in the east half, APB, clocks, resets and scan in the
centre) and on M6 on the west (pt_in) and east (pt_out) edges within the
height of the south strip.

8.1 Tile count and planned size
-------------------------------

The first synthesis of the tile gave about 76,800 cells and 8,270 um2 of cell
area, and its placement 73,400 cells, against the planned 24,000 cells and
3,300 um2. The register file alone takes about 21,800 cells, because each of
its four read ports is a 32:1 mux of 32 bits built from two-input gates, and
the two CORDIC units take about 28,000. The top's own logic came to about
7,300 cells. The placed total is therefore about 73,400 x NUM_TILES + 14,000
cells, which is 895,000 with 12 tiles and 1,188,000 with 16. Twelve tiles
come nearest the planned 396,000 placed cells, so ``NUM_TILES`` is 12. No
function was removed or added to reach a size, and the planned size of the
design is corrected to these figures.

With 12 tiles the array is four tiles wide and three high. The outline and
its channels are derived from the measured areas in the floorplan scripts
(``flow/scripts/top_floorplan.tcl``) and reported in ``runs/``.

8.2 Outline at RTL freeze
-------------------------

The outline is derived from the synthesized cell areas of the frozen RTL,
with the tile at 50% and the top at 52% utilization. The tile's core has an
aspect of 1.36 so that four tiles side by side and three above each other fill
a 1.1:1 top core. Sizes are snapped to the 0.432 um step that sites and M5
tracks share and to the 0.27 um row height. The following table gives the
derivation, from the floorplan logs of both levels.

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
Tile cells and cell area, synthesized       71,298 cells, 7,703.3 um2
Tile core at 50% and 1.36:1                 144.720 x 106.380 um
Tile outline (1.08 um margin)               146.880 x 108.540 um
SRAM area                                   3 x 1,404.5 + 361.2 = 4,574.6 um2
Tile and SRAM blocks                        12 x 15,942.4 + 4,574.6 = 195,882.9 um2
Top's own cell area, synthesized            1,569.0 um2
Top core at 52% and 1.1:1                   646.272 x 587.520 um
Top outline (4.32 um margin)                654.912 x 596.160 um
Tile channels                               9.936 um (x) and 9.990 um (y)
Tile array inset, west and east             14.376 um from the core edge
South strip for SRAMs and top logic         241.900 um high
==========================================  ==========================================

Scan, the clock trees and timing repair add cells after these figures, so
the placed utilizations are a few points higher. The pass-through latency is
two ``clk`` cycles (``doc/interface.rst`` 2.5), and is given to both
neighbors in the integration notes.

9 Power
=======

The tile grid has M1 and M2 rails and M5 straps, which are also the tile's
supply pins. The top grid adds M6 straps over the tiles' M5 pins, M7, and an
M8 and M9 mesh fed at bump points 50 um apart on each rail. The static drop
limit of 3% per rail is shared as 1% inside the tile and 2% at the top,
because the drops of the two levels add. The SRAMs are counted at 3 mW for
each 256x128 and 1 mW for the 128x64.

Vt use is LVT for flops, clock buffers and most logic. SLVT is used on at
most 25% of the cells, and RVT for leakage recovery.

10 Verification
===============

A bit-accurate Python model (``model/bfe_model.py``) writes the stimulus and
expected outputs of every testbench run into ``tests/cases/``. The top-level
testbench is self-checking against those files and runs on RTL and netlists.
The tile is tested where it stands, through the top's testbench. The test
plan is ``doc/verification.rst``. Sign-off is the installed ``signoff``
command, configured in ``signoff/``.
