.. ===========================================================================
.. flat_timing_s8.rst : flat timing against the top's own clock arrival
.. ===========================================================================

===============================================
Flat timing against the top's own clock arrival
===============================================

1 Cause
=======

The top's SDCs refer the input and output delays of every port to the
register nearest the mean clock arrival, through ``at_mean_arrival`` of the
sign-off SDC helper. The helper averages over every register clock pin that
``all_registers`` returns, and it leaves out block masters only in an
OpenROAD session. Sign-off times the top in OpenROAD with the tiles and
SRAMs as macros, so its mean covers the top's own 3,090 register clock pins.
The flat run is a plain OpenSTA session with the tiles read from their
netlists. Its mean also took in the 42,036 register clock pins inside the
twelve tiles and the clock pins of the four SRAMs, and because the SDC was
read before the SPEF, the register was chosen on arrivals without wires.

On P14 at SS the flat run therefore referred the ports of ``clk`` to a tile
flop in func (``g_tile[4].u_tile/u_regfile/g_entry[10].im[0]``, early
arrival 614.9 ps) and to ``u_drain.column_request[10]`` in shift (590.5 ps),
where sign-off's constraints for P14 name ``u_drain.dr_grant[11]`` (0.692
ns). At FF it took ``u_drain.column_request[10]`` in both modes, and
sign-off ``u_h_in.store_data[31]``. The worst hold paths of the flat runs
started at the H input (``h_data[80]`` into ``u_h_in.store_data[80]``), so
the misses of -30.0 ps (func) and -54.4 ps (shift) at SS, and of -9.1 ps at
FF, measured that choice and not the design.

2 Fix
=====

``scripts/flat_timing.tcl`` now reads the SPEF files before the top's SDC.
While the SDC is read, ``all_registers -clock_pins`` returns the top's own
register clock pins only, without those inside a tile instance or on an
SRAM. The choice must be made during the read, since the helper refuses to
replace an input delay that has a reference pin. After the SDC, the top's
856 nets on ports are read from the SPEF again, because ``set_load`` came
after the first read. The script prints the number of clock pins counted
and, for each clock, the chosen register, its arrival (midway between early
and late) and the mean. It fails and stops when the SDC does not read, when
a clock has no chosen register of the top's own or no mean, and when the
register lies inside a tile.

A first shift run with only that change chose ``u_quant.q1_im[7]`` for
``clk`` at SS (mean 663.7 ps) and still missed input hold by 25.0 ps. With
``scan_en`` and ``test_mode`` held at 1, OpenSTA passes no rising edge
through the top's clock gates, so 1,154 gated registers were missing from
the mean. An OpenROAD session of the top alone, with the SPEF and the shift
SDC read as above, chose the same register. With the two case values left
out it chose ``u_drain.dr_grant[11]`` at a mean of 690.0 ps, which is the
register in sign-off's shift constraints (logs in
``build/reports_flat_s8/dev``). The script already freed both pins in shift
after the read, so it now leaves out the SDC's case values on them while the
SDC is read. They keep their input delay and have no hold check, as before.

Each ``check_setup`` item at the top's own level now needs a reason that the
script confirms on the netlist (section 4), and an item without one fails.
The slack table has two more rows: paths from the input ports (clocks left
out) and paths to the output ports.

3 Results
=========

All four runs were made on P14 with T24 (``build/p14_t24``), with the SDCs
of commit 6a36f0d copied into ``build/reports_flat_s8/committed``, because
the working copy of ``constraints/bfe_top.func.sdc`` changed during the
runs. Each took 13.5 to 14.7 minutes on two threads and held 9.6 GB at most.
The excerpts are ``runs/signoff/flat_{SS,FF}_{func,shift}_ref.txt``. The
references chosen are given in the following table. They are the registers
that sign-off's constraints for P14 name at the same corner, in both modes.

======  =====  ==================================  ========  ========
Corner  Clock  Reference register                  Arrival   Mean
======  =====  ==================================  ========  ========
SS      clk    ``u_drain.dr_grant[11]``            692.0 ps  690.0 ps
SS      pclk   ``u_cdc.u_event.u_request_sync.q``  166.0 ps  165.6 ps
FF      clk    ``u_h_in.store_data[31]``           425.6 ps  425.6 ps
FF      pclk   ``u_apb_regs.threshold[14]``        108.3 ps  109.1 ps
======  =====  ==================================  ========  ========

The run's own lines at SS in mode func were::

    registers      3090 clock pins of the top's own, 42036 in tiles and 4 of SRAMs left out
    reference      clk at u_drain.dr_grant[11]$_SDFF_PN0_/CLK, 692.0 ps, mean 690.0 ps
    reference      pclk at u_cdc.u_event.u_request_sync.q$_DFF_P_/CLK, 166.0 ps, mean 165.6 ps
    top SPEF       856 nets on ports read again
    check_setup    9 items at the top's own level with a reason, 0 without, 0 inside tiles

    Flat timing at SS, mode func (ps)
      paths                           setup_wns  setup_tns   hold_wns   hold_tns
      all                                   6.7        0.0        1.0        0.0
      register to register                 10.6                   1.0
      crossing a tile boundary             44.7                  19.1
      from input ports                     44.9                   2.8
      to output ports                     191.6                  90.2
    flat_timing: SS func passed

The slack before and after the change is compared in the following table.
The figures before are those of ``runs/signoff/flat_*.txt``, and their
input-port hold is the worst hold path from a port in the same runs'
``paths.rpt``. Setup WNS did not change, and every run failed before.

========  =========  ==========  ==========  ==========  ==========  ==========  ==========  =======
Run       Setup WNS  Hold WNS    Hold WNS    Hold TNS    Hold TNS    Input hold  Input hold  Verdict
(ps)                 before      after       before      after       before      after       after
========  =========  ==========  ==========  ==========  ==========  ==========  ==========  =======
SS func   6.7        -30.0       +1.0        -2,185.6    0.0         -30.0       +2.8        pass
SS shift  323.5      -54.4       +1.0        -5,466.5    0.0         -54.4       +2.8        pass
FF func   104.7      -9.1        -6.0        -384.1      -11.9       -9.1        +0.4        FAIL
FF shift  548.9      -9.1        -6.0        -396.9      -11.9       -9.1        +0.4        FAIL
========  =========  ==========  ==========  ==========  ==========  ==========  ==========  =======

The ``h_data[80]`` hold path now starts from the reference at 647.6 ps
(early) at SS, 32.7 ps later than before in func and 57.1 ps in shift, and
at 399.3 ps at FF, 9.5 ps later in both modes. Register-to-register and
tile-internal slack did not change. The worst setup path that crosses a tile
boundary in shift ends at ``scan_out[3]``, so it moved with the reference
(1,344.1 to 1,406.2 ps at SS, 1,506.9 to 1,513.9 ps at FF).

The FF runs still fail on hold, at the top's own level::

    FAIL  slack: hold WNS is -6.0 ps, TNS -11.9 ps

The worst path is ``u_bcast.ld_valid[11]`` to the SI pin of
``u_drain.capture_valid``, followed by ``u_quant.q1_tone[3]`` to
``u_quant.q2_tone[3]`` (-1.7 ps). Sign-off of P14 fails the same path at FF,
with 11.86 ps in all, so the flat run now agrees with it.

4 Check_setup items
===================

Every run found the items of the P14 runs (9 in func, 4 in shift), all at
the top's own level and none inside a tile. The script gives each one the
reason in the following table after tracing the pin back through buffers and
inverters to the input port that drives it.

================================================  =====  ===========================================
Item                                              Modes  Reason
================================================  =====  ===========================================
``rst_n``, ``presetn`` (no input delay)           both   asynchronous resets, bounded by
                                                         ``set_max_delay`` alone in the SDC
``u_reset_ctrl.u_core_sync.first_stage_n/D``      both   driven by ``rst_n`` alone, which has no
                                                         input delay, so no path starts there
``u_reset_ctrl.u_apb_sync.first_stage_n/D``       both   driven by ``presetn`` alone, as above
``u_passthru.u_west.q[0]/SI``                     func   head of chain 0, driven by ``scan_in[0]``
                                                         alone, which func sets false
``u_drain.capture_data[4]/SI``                    func   head of chain 1, from ``scan_in[1]``
``u_report.g_slot[2].entry[42]/SI``               func   head of chain 2, from ``scan_in[2]``
``u_cdc.read_data[26]/SI``                        func   head of chain 3, from ``scan_in[3]``
``u_apb_regs.apb_prdata[28]/SI``                  func   head of chain 4, from ``scan_in[4]``
================================================  =====  ===========================================

5 Bad input
===========

The top netlist was copied with the clock pin of each of its own 3,090
registers and latches tied to ``1'b0`` (instances of the top whose cell
begins with DFF, SDF or DLL), which leaves the tiles and the clock gates
clocked. The old script was not run on this netlist. The run was started
from ``build/reports_flat_s8/committed`` with::

    env FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORTS=build/reports_flat_s8/bad \
        FLAT_TOP_NETLIST=build/reports_flat_s8/bad/8_final_no_top_clock.v \
        FLAT_TOP_SPEF=build/p14_t24/8_final.spef \
        FLAT_TILE_NETLIST=build/p14_t24/tile_8_final.v \
        FLAT_TILE_SPEF=build/p14_t24/tile_8_final.spef \
        sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl

It exited with status 1 after 377 s, before any timing, and printed 6,180
SPEF warnings (STA-1651) for the clock pins that no longer connect::

    annotation     54 drivers without parasitics, 54 of them with no load
    registers      3090 clock pins of the top's own, 42036 in tiles and 4 of SRAMs left out
    FAIL  reference: 0 registers of the top's own chosen for clk, expected 1
    FAIL  reference: 0 registers of the top's own chosen for pclk, expected 1
    flat_timing: SS func FAILED, 2 failures

The count is of register clock pins whether a clock reaches them or not, so
it still shows 3,090. The log is
``build/reports_flat_s8/bad/flat_SS_func_no_top_clock.log``.

6 Not checked
=============

Why sign-off's own shift session sees the gated registers was not traced.
The script's shift reference rests on the OpenROAD session of the top alone
(section 2) and on sign-off's constraints naming the same registers.

The reset ports have no input delay, and ``check_setup`` finds the first
stage of each reset synchronizer unconstrained, so their ``set_max_delay``
bound is not timed on that path in the flat run (sign-off notes them as
timed by it alone). Other paths from them were not examined. The chain-head
reason holds in func only, and an item whose driver is not a port behind
buffers and inverters fails.

The tile-alone step still reads the tile's SDC before its SPEF. It reports
register-to-register slack only, which the reference does not change. Input
hold at FF is +0.4 ps, so it has almost no margin.

The runs were made by calling the script directly, and neither
``make flat-timing`` nor ``scripts/reports.sh`` was run. The TT corner was not run.
Section 5 of ``runs/own_reports.rst`` still describes the old mean over
every register.
6 On the final databases of P16 and T25
=======================================

From P15 on, chains 0 to 3 enter the first tile straight from ``scan_in``,
so the four chain heads lie inside ``g_tile[0]``. The first run on P15 at
SS in func failed on them as items inside a tile. ``item_reason`` now
finds an endpoint's single start point with ``get_fanin`` where no buffer
chain leads to a port, and an item inside a tile passes only with the
chain-head reason. (The first version called ``all_fanin``, which ``sta``
does not have, and the run stopped with "invalid command name".) On P16
and T25 the script referred ``clk`` to ``u_quant.pack[122]`` at a mean of
744.2 ps at SS, which is sign-off's mean for P16 (0.7442 ns), and passed at
SS and FF in both modes (``runs/signoff/flat_{SS,FF}_{func,shift}_P16.txt``).

==========  =========  ==========  ===============  ===============
Corner      Setup      Hold        Across tiles     Input ports
==========  =========  ==========  ===============  ===============
SS, func    +5.2 ps    +9.8 ps     +68.2 ps (hold)  +37.0 ps (hold)
FF, func    +236.0 ps  +5.9 ps     +11.7 ps (hold)  +17.7 ps (hold)
SS, shift   +321.3 ps  +9.8 ps     --               --
FF, shift   +544.3 ps  +5.9 ps     --               --
==========  =========  ==========  ===============  ===============

7 Chain head inside a tile on a bad input
=========================================

The chain-head acceptance inside a tile was run on a bad input in the
following session. A copy of C1's top netlist had the ``scan_in[3]`` pin of
``g_tile[0].u_tile`` moved from its port's net to an undriven wire, and
flat timing ran on it at SS in func (``FLAT_TOP_NETLIST``). The head of
chain 3 then had no start point and was not accepted::

    check_setup    8 items at the top's own level with a reason, 0 without, 1 inside tiles
    FAIL  constraints: unconstrained endpoints, g_tile[0].u_tile/u_drain/dr_data[10]$_SDFFE_PP0P_/SI

A head driven by another start point, such as a register of the top, was
not tried.
