.. ===========================================================================
.. top.rst : units, crossings and resets of bfe_top
.. ===========================================================================

=========================================
Luverne-BFE top level
=========================================

1 Design
========

The top level of Luverne-BFE takes H from the 128-bit input stream, holds it
in two SRAM banks and hands one tone at a time to the first idle tile. Each
tile returns its V matrix and singular values as an 18-beat drain packet. The
top quantizes V, writes it in tone order to the V store, writes the singular
values to their own SRAM and streams the report on the 64-bit output. An APB
register block in the pclk domain configures the core through a set of clock
crossings. The 289-bit pass-through bus has two register stages of its own and
shares nothing else with the engine.

Every port is registered next to its pin. Only the report output and the APB
inputs reach a small amount of logic ahead of their first register, as
section 7 explains. The ports,
protocols and registers are specified in the interface document, and this
document describes the units that implement them.

2 Units
=======

The top consists of the units in the following table. ``bfe_top`` itself
holds only instances and wiring.

=================  ===========================  ===================================================
Module             Instance                     Function
=================  ===========================  ===================================================
bfe_reset_ctrl     u_reset_ctrl                 Reset synchronizers, staged resets, tile reset tree
bfe_apb_regs       u_apb_regs                   APB slave, CTRL, THRESHOLD, CMD, STATUS, interrupts
bfe_cdc            u_cdc                        Crossings, shadow configuration, core-domain reads
bfe_cdc_handshake  u_cdc.u_cfg, u_cmd, u_event  Four-phase transfer of held data
bfe_sounding       u_sounding                   Sounding register and sounding state machine
bfe_h_in           u_h_in                       H port register, beat count, h_last check, drop
                                                state
bfe_h_store        u_h_store                    Two 256 x 128 H banks (u_bank0, u_bank1)
bfe_sched          u_sched                      Tone scheduler and per-tile tone table
bfe_bcast          u_bcast                      Load reads, broadcast register, column copies
bfe_tile           g_tile[k].u_tile             SVD tile k, k from 0 to NUM_TILES - 1
bfe_drain          u_drain                      Round-robin drain grant and column capture tree
bfe_quant          u_quant                      Quantizer and tone packer
bfe_v_store        u_v_store                    256 x 128 V store and tone completion flags
bfe_sv_store       u_sv_store                   128 x 64 singular-value store
bfe_report         u_report                     Report stream, report and tile counters
bfe_passthru       u_passthru                   Pass-through stages u_west and u_east
=================  ===========================  ===================================================

The SRAM wrappers ``bfe_sram_256x128`` and ``bfe_sram_128x64`` hold the kit
macro as ``u_macro``. A macro's chip enable is high only in a cycle that reads
or writes it.

3 Data path
===========

3.1 H input and H store
-----------------------

``h_valid``, ``h_last`` and ``h_data`` go only to the port register, which
also takes the shadow configuration with every beat. The port register holds
``in_valid`` (``h_valid`` and ``h_ready``), ``in_last`` and ``in_data``. In the
following cycle ``bfe_h_in`` counts the beat, checks ``h_last`` and writes the
beat straight from the port register to the H store. Tone t is written to
bank t mod 2 at word (t div 2) x 4 + r for row r, which is the beat index with
bit 2 taken out as the bank select.

After the write of row 3, the count of stored tones advances. The scheduler
compares its next tone with this count, so a tone is loaded no earlier than
two cycles after its last row was written.

An H write and a load read can address one bank in the same cycle. The write
always takes the bank and the read is granted one or more cycles later.

3.2 Scheduler and load broadcast
--------------------------------

``bfe_sched`` gives tones in order to the lowest-numbered idle tile and
records the tone in that tile's entry of the tone table. The choice of tile,
the test for an idle tile and the test for a stored tone are registered, so
they are one cycle old when a load starts. This is safe because a tile leaves
idle only through a load, and the loader is busy for several cycles after
each one. A tile becomes idle again on the cycle after the drain releases it.

``bfe_bcast`` reads the four rows of the tone, one read per cycle unless a
write holds the bank. The SRAM output goes through the bank select into the
broadcast register at the array base. In the next cycle the row is copied
into the column register of the chosen tile's array column, next to the
column's foot, and ``ld_valid`` of that tile rises. Each column register
feeds only the tiles of its column and is clocked only when one of them
takes a row. The scheduler starts the next load only after the last row of
the previous one has left the broadcast register. A tone takes eight cycles
to load when no write interferes, from the load request to the last row at
the tile pins.

Tiles are numbered in a snake from the south-west corner of the array, four
to a row. The following table gives the tiles of each column for 12 tiles,
from south to north.

======  ==============
Column  Tiles
======  ==============
0       0, 7, 8
1       1, 6, 9
2       2, 5, 10
3       3, 4, 11
======  ==============

3.3 Drain
---------

``bfe_drain`` registers the ``dr_req`` lines once at the column foot and once
at the controller, and chooses the next tile round-robin, starting after the
last granted tile. The choice is registered too. It can therefore be three
cycles old, which is safe because a request stays up until its grant and the
choice is used only while no packet is open. The grant is a one-cycle pulse
that is registered again at the column foot before it reaches ``dr_grant``.

The beats of a packet travel through a tree of two register stages. At the
foot of each column the ``dr_valid``, ``dr_data`` and ``dr_last`` of the
column's tiles are masked with the owner flag of each tile and ORed into the
column register. These are the registers that the clock tree balances to the
tiles. At the array interface the four column registers are ORed into the
capture register. Only the granted tile sends, so at most one column carries
a beat in any cycle. The controller counts beats in the capture register and
releases the tile on the cycle after it holds ``dr_last``. The next grant
follows one cycle later.

The following table gives the timing of a packet, counted in cycles from the
cycle in which the controller's grant register is set.

=====  ==========================================================
Cycle  Event
=====  ==========================================================
0      Grant register set at the controller
1      ``dr_grant`` high at the tile pin
5      Beat 0 at the tile pins (``dr_valid``), beat 17 in cycle 22
6      Beat 0 in the column register
7      Beat 0 in the capture register, beat 17 in cycle 24
24     Singular values written
25     Tile released to the scheduler
26     Earliest next grant
=====  ==========================================================

Beats 0 to 15 enter the quantizer, and beats 16 and 17 are written to the
singular-value store at word t as ``{sigma_3, sigma_2, sigma_1, sigma_0}`` in
the cycle that beat 17 is held in the capture register.

3.4 Quantizer
-------------

The quantizer has four stages. The first registers the beat and Nb again in
the east half, because the capture register is at the array interface. For
k = 16 - Nb, the second takes abs(x) >> (k - 1) from the top bits of x. For a
negative x it uses the inverted field, plus one only when the bits below
k - 1 are zero, so that no 16-bit negation is needed. The third adds the
rounding bit and saturates to 2^(Nb-1) - 1, and it detects saturation from the
field and the rounding bit beside the addition. The fourth restores the sign.

Each beat then enters a 256-bit packer at bit 30 x Nb and the packer shifts
down by 2 x Nb, so after 16 beats the tone's 32 x Nb bits start at bit 0 with
Re before Im. Bits above 32 x Nb are zero. Word 2t (packer bits 127 to 0) and
word 2t + 1 (bits 255 to 128) are written five and six cycles after beat 15
is in the capture register, and the completion flag of tone t is set with the
second write.

3.5 Report
----------

``bfe_report`` reads the V store in tone order once the sounding state
machine has entered its report state, which happens only after beat 455 was
accepted with ``h_last``. The 32 x Nb bits of a tone are Nb chunks of 32
bits, split between the tone's two words as the following table gives.

=====  ================  ====================  ===================
Nb     Chunks per tone   Chunks in word 2t     Chunks in word 2t+1
=====  ================  ====================  ===================
4      4                 4                     0
5      5                 4                     1
6      6                 4                     2
8      8                 4                     4
=====  ================  ====================  ===================

Each read of the V store yields one beat or none. It takes two chunks of one
word, or the chunk held from the previous word with the first chunk of this
word, or only holds the single last chunk of a word for the next read. A
count of the chunks left in the current word marks the end of the word. The
beat is formed from the SRAM output in the cycle after the read and enters a
three-entry queue. A report has 114 x Nb chunks, an even number, so its last
beat is always full. A read that forms a beat
is issued only while the queue and the beat in flight leave a free entry.
Three entries are needed for one beat per cycle, since a read is issued on
the count of the cycle before the port's last pop. A read of tone t waits for
its completion flag, and a drain write to the V store always goes first. The
flag of the current tone is registered, and the flag of the next tone is
taken in the cycle that the tone advances, so the check adds no cycle
between tones.

The output register ``rpt_valid``, ``rpt_data`` and ``rpt_last`` sits behind
its own clock gate, whose enable is ``rpt_ready`` or an empty output
register. The register therefore holds its beat for as long as the sink
stalls.

3.6 Counters
------------

The counters count edges of ``clk`` as the following table gives.

=============  ==============================================================
Counter        Rule
=============  ==============================================================
REPORT_CYCLES  Set to 1 on the edge after the one that accepts beat 455, then
               incremented on every edge up to and including the one that
               accepts the last report beat. It is latched into the register
               one edge later and saturates at 65,535. OVERRUN is raised with
               it when the count exceeds 14,000.
TILE_CYCLES    Each edge from the one after the first H beat to the one that
               accepts the last report beat samples ``busy`` of every tile.
               The number of busy tiles is added two edges later, and the sum
               is latched three edges after the last report beat. A cancelled
               sounding leaves the register unchanged.
SOUNDINGS      Incremented with the latch of REPORT_CYCLES.
=============  ==============================================================

All three are cleared by ``rst_n``.

4 State machines
================

4.1 Sounding
------------

``bfe_sounding`` holds the sounding register and the state of the sounding.
When the first beat of a sounding is checked, the sounding register takes
the configuration that the port register captured with that beat. SWEEPS of 0 is stored as 1 and SWEEPS of 7 as 6. The
states are listed in the following table.

=======  ===========================================  ========================
State    Left when                                    Next state
=======  ===========================================  ========================
IDLE     The first beat of a sounding is checked      LOAD, or ABORT if that
                                                      beat carries ``h_last``
LOAD     Beat 455 is checked with ``h_last``          REPORT
LOAD     ``h_last`` comes early or is missing         ABORT
REPORT   The last report beat is accepted             OWNED
OWNED    CMD.SV_RELEASE arrives                       IDLE
ABORT    16 cycles have passed                        IDLE
=======  ===========================================  ========================

While the shadow is valid, H beats are accepted in IDLE and LOAD, and in the
drop state of section 4.2 whatever the sounding state is. STATUS.BUSY is
high in LOAD and REPORT, and STATUS.SV_OWNED in OWNED.

ABORT cancels the tiles and the engine. The tile reset is requested for the
first 8 of its 16 cycles. The scheduler, broadcast, drain, quantizer, V store
completion flags and the H tone count are held in reset for all 16 cycles.
They stay in reset after the tiles leave it, so that a stale ``dr_req`` or
``busy`` from a tile that is still taking its reset is never read as new.

4.2 Drop state
--------------

``bfe_h_in`` enters the drop state when ``rst_n`` is released and when beat
455 arrives without ``h_last``. In the drop state beats are accepted and
discarded. It is left after a beat with ``h_last`` or on CMD.RESYNC, which
also restarts the beat index and so assumes an idle source. Nothing is
written to the H store in the drop state.

``h_ready`` is set from registers only and cannot see the beat on offer. It
follows three rules:

- While the next beat to arrive is beat 455, ``h_ready`` is high for single
  cycles only. It is therefore already low on the edge after beat 455 is
  accepted, as section 3.1 of the interface document requires.
- In the cycle after a beat that carries ``h_last`` or is beat 455 is
  accepted, ``h_ready`` is set low, so that the check of that beat moves the
  sounding state machine before the port opens again.
- A beat that is accepted on the edge after an early ``h_last``, or after a
  beat with ``h_last`` that ends the drop state during an abort, waits in the
  port register until the abort of section 4.1 has ended, and then starts the
  next sounding. ``h_ready`` stays low while it waits.

4.3 Core-domain reads
---------------------

The read of SOUNDINGS, REPORT_CYCLES, TILE_CYCLES and the singular-value
window runs through two small state machines, one in each domain. Their
states are given in the following table.

==========  =======  ===============================================================
Domain      State    Action
==========  =======  ===============================================================
pclk        IDLE     A core read raises the request with the held address
pclk        WAIT     The acknowledge ends the access with the held data. The core
                     reset indicator ends it with an error
pclk        CLEAR    Waits for the acknowledge to fall. This is also the reset state
clk         IDLE     Takes a new request. A request already up after a core
                     reset is acknowledged with an error
clk         SRAM     Returns a counter at once, or reads the singular-value store
                     when no drain write is pending
clk         CAPTURE  Takes the SRAM output and raises the acknowledge
==========  =======  ===============================================================

The wait states that result are given in section 5.1 of the interface
document.

5 Clock-domain crossings
========================

Every signal that crosses between ``clk`` and ``pclk`` passes a
``bfe_sync2`` or is held data whose capture is enabled by a synchronized
signal. The first flop of a synchronizer has no reset and feeds only the
second. The crossings are listed in the following table.

=============================  ===========  ================================  ====
Crossing                       Direction    Scheme                            Bits
=============================  ===========  ================================  ====
CTRL and THRESHOLD             pclk to clk  Four-phase handshake, held data   21
CMD.RESYNC, CMD.SV_RELEASE     pclk to clk  Four-phase handshake, held data   2
REPORT_DONE, H_ERROR, OVERRUN  clk to pclk  Four-phase handshake, held data   3
Core-domain read request       pclk to clk  Four-phase request, held address  9
Core-domain read data          clk to pclk  Held data with the acknowledge    33
STATUS bits                    clk to pclk  Two-flop synchronizer each        5
APB reset indicator            pclk to clk  Two-flop synchronizer             1
=============================  ===========  ================================  ====

``presetn`` is also sampled on ``clk`` by a ``bfe_reset_sync`` of its own
(``u_apb_core_sync``), which the event crossing uses (section 5.1).

5.1 Handshake
-------------

``bfe_cdc_handshake`` loads its hold register when it starts a transfer and
raises the request. The destination acknowledges every request and delivers
the held data in the cycle the request is first seen, except a request that
is already up when the destination leaves its reset, which may have been
delivered before that reset and is acknowledged only. A new transfer starts
only when both request and acknowledge are low. Apart from the reset cases
below, writes and events that arrive while a transfer is under way are
collected in the source domain and sent in the next transfer.

An IRQ event raised while ``presetn`` is asserted is lost, and so can be one
raised before the second pclk edge after its release (10 ns). An event is
raised at the clk edge that accepts its beat (section 6.1 of the interface
document). Every later event is delivered. The clk side clears its pending
events for as long as ``apb_core_rst_n`` shows ``presetn``, which ends two
clk edges after the release. ``bfe_h_in`` stores with each beat whether
``apb_core_rst_n`` showed ``presetn`` when the beat was accepted, and does
not pass the H_ERROR of such a beat to the crossing, also when the beat waits
out an abort in the port register and is checked after the release. The
sounding state machine takes that H_ERROR all the same. An event already in
transfer when ``presetn`` is asserted is
either delivered before the APB reset, which then clears IRQ_STATUS, or
still up at the release, and then not delivered. The same holds for an
event sent after ``apb_core_rst_n`` falls whose request the pclk side sees
before its second edge. No event raised during the reset therefore reaches
IRQ_STATUS after it.

A command written while STATUS.CORE_RESET reads 1 is ignored. The pclk side
clears its pending commands for as long as STATUS.CORE_RESET reads 1, and a
command already in transfer when ``rst_n`` is asserted is either delivered
before the core's reset or still up at its release, and then not delivered.
No command written before the release therefore reaches the core after it,
and the drop state that ``rst_n`` enters stays. A command written while
STATUS.CORE_RESET reads 0 is collected like a write.

5.2 Configuration
-----------------

The pclk side sends CTRL and THRESHOLD together after a write to either, after
``presetn`` and when STATUS shows an invalid shadow while no transfer is under
way. The core loads its shadow and sets the shadow-valid flag on delivery. It
clears the flag on ``rst_n`` and for as long as it sees ``presetn``, and
loads nothing into the shadow in that time. ``h_ready`` stays low while the
flag is clear.
STATUS.CFG_SYNCED is the synchronized flag, with no resend pending and no
transfer under way.

The shadow reaches the tiles, quantizer and report only through the sounding
register, which changes at the first beat of a sounding.

6 Resets
========

6.1 Reset nets
--------------

Each reset pin is synchronized by ``bfe_reset_sync``, which asserts and
releases after two edges and is bypassed when ``test_mode`` is high. Assertion
is synchronized as well as release, so that ``h_ready`` and ``apb_pready``
never sample a reset edge inside their setup window and cannot go metastable
in front of a running neighbour. No flip-flop has an asynchronous reset. The
two flip-flops of each reset synchronizer stay off the scan chains. The reset
nets are listed in the following table.

===============  =====================================  =========================================
Net              Source                                 Users
===============  =====================================  =========================================
core_port_rst_n  u_core_sync                            ``h_ready``, ``rpt_valid``, ``rpt_last``
core_rst_n       core_port_rst_n, one edge later        H input, sounding, report, core crossings
engine_rst_n     core_rst_n, one edge later, or ABORT   Scheduler, broadcast, drain, quantizer,
                                                        H bank select, V completion flags
tile_rst_n[k]    core_rst_n, two edges later, or ABORT  Tile k
apb_port_rst_n   u_apb_sync                             ``apb_pready``
apb_rst_n        apb_port_rst_n, one edge later         APB registers, pclk crossings
apb_core_rst_n   u_apb_core_sync, on clk                Pending IRQ events, H_ERROR mark of a beat
===============  =====================================  =========================================

6.2 Sequence
------------

The sequence after an assertion of ``rst_n`` is given in the following table,
counted in edges of ``clk`` after the assertion.

=====  ============================================================
Edge   Event
=====  ============================================================
1, 2   The synchronizer samples the assertion
3      ``h_ready`` and ``rpt_valid`` fall. A beat accepted on this edge
       enters the port register while the logic is still running
4      H input, sounding, report and core crossings take their reset
5      Engine units take their reset and ``tile_rst_n`` falls
6      Each tile registers its reset
=====  ============================================================

On release, ``core_port_rst_n`` rises after two edges and every later stage
one edge after the one before it. ``h_ready`` rises only when the logic
behind it is out of reset and the shadow is valid again, which takes several
pclk cycles. The sequence of ``presetn`` is the same on ``pclk``, with
``apb_pready`` falling on the third edge. The register that sets
``apb_pready`` also waits for the APB logic to leave reset, so no access is
answered by logic that is still in reset.

Neither reset touches the pass-through stages or the SRAM contents.

7 Timing
========

All top paths are cut into single cycles of 1.0 ns, and no path crosses the
tile array in one cycle. The wires between the array interface and the tiles
are split at the column feet in both directions: the load data, the drain
beats, the drain requests and the grants. The SRAM outputs feed only a bank
select or a chunk select before their next register.

The inputs in the following table drive logic ahead of their first register.

==============  ============================================  =======
Input           Logic reached                                 Budget
==============  ============================================  =======
``h_valid``     ``in_valid`` through three gates              450 ps
``h_last``      ``in_last`` through the hold select           450 ps
``h_data``      ``in_data`` through the hold select           450 ps
``rpt_ready``   Output clock gate enable, queue read pointer  500 ps
                and count, last-beat flag
APB inputs      Address decode and response registers         2.25 ns
==============  ============================================  =======

The APB paths have 2.75 ns of the 5 ns pclk period, which lets the pclk
registers answer in the first access cycle.

The deepest register-to-register paths of the top are listed in the
following table. They are counted in ASAP7 cells other than buffers and
inverters, after a flat synthesis with the flow's area-oriented ABC script.
Each of them stays inside one unit.

==============================================  =====
Path                                            Cells
==============================================  =====
``u_report`` 16-bit and 24-bit counters         13-14
Report chunk sequence to the tone count         12
Drain round-robin choice                        11
Quantizer, abs(x) >> (k - 1)                    11
Quantizer, rounding and saturation              10
==============================================  =====

8 Clock gates and test
======================

The top has ten clock gates, each a ``bfe_clock_gate`` whose test enable is
``scan_en`` or ``test_mode``. They are listed in the following table.

=================================  ============================  ====  ==============================
Instance                           Register                      Bits  Enable
=================================  ============================  ====  ==============================
u_bcast.u_data_gate                Broadcast register            128   Load read returned
u_bcast.g_column[c].u_column_gate  Column register c, c from 0   128   Row for a tile of column c
                                   to 3
u_quant.u_pack_gate                Tone packer                   256   Quantized beat valid
u_report.g_slot[s].u_slot_gate     Queue entry s, s from 0 to 2  64    Beat formed into entry s
u_report.u_port_gate               ``rpt_valid``, ``rpt_data``,  66    ``rpt_ready``, an empty output
                                   ``rpt_last``                        register or the port reset
=================================  ============================  ====  ==============================

Scan chains 0 to 3 are wired in the RTL from ``scan_in`` through each tile in
order of k to ``scan_out``. The top's own ``clk`` flip-flops are stitched
after synthesis between the last tile and ``scan_out``, so that every tile
pin keeps the connection of the RTL. Chain 4 holds the ``pclk`` flip-flops and is
stitched after synthesis, so ``scan_out[4]`` is tied low in the RTL.
