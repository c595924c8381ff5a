.. ===========================================================================
.. design_review.rst : findings against the plan and their cover
.. ===========================================================================

=========================================
Luverne-BFE design review
=========================================

1 Findings
==========

The plan was worked through concrete cases for ordinary operation, for
errors, resets and mode changes, and for its area, timing and throughput
budgets. Each finding below was shown with a failing case and has a fix in
the specification. The last column names the test or run that covers it.
Bench runs are named by their plusargs in ``designs/bfe_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With separate left and right phase passes and a 19-cycle CORDIC a
       round takes about 125 cycles and a tone about 1,600, so 12 to 14
       tiles miss the 14,000-cycle report budget.
     - serious
     - Two micro-rotations per CORDIC stage, read-to-write latency near 10
       cycles, round scheduled cycle by cycle in the model before the
       sequencer was written.
     - Model schedule (``model/bfe_model.py --schedule``), bench run
       ``test=workload`` (FIGURE tone_cycles, report_cycles)
   * - R2
     - A registered drain ready seen one cycle late duplicates the first
       beat of a packet and loses the last.
     - serious
     - Request and one-cycle grant, then a fixed-length packet on
       consecutive cycles that the top always accepts.
     - Every bench run that checks a full report
   * - R3
     - A registered scan enable at the tile pin is itself a scan flop and
       leaves shift for one cycle when a 0 passes it.
     - serious
     - clk, scan_en, test_mode and the chain ends are not registered at the
       tile pins.
     - ``scripts/scan_shift.sh``: trace of every tile chain and its scan
       enable cone, and a 0011 flush through all four chains
       (``runs/scan_shift_tile.rst``). ``scripts/scan_shift_top.sh``: the
       top's five chains through all twelve tiles, flushed in Verilator
       (``runs/scan_shift_top.rst``)
   * - R4
     - A configuration written during a sounding changes the report format
       midway, and presetn alone leaves the core with values the registers
       no longer show.
     - serious
     - Shadow copy by handshake, sounding register loaded at the first beat,
       full resend after either reset.
     - Bench runs ``test=config``, ``test=apb_reset``
   * - R5
     - rst_n in mid-stream or a misplaced h_last misframes every later tone or
       hangs h_ready.
     - serious
     - A sounding is exactly 456 beats, a misplaced h_last is an error with
       no report, drop state after rst_n.
     - Bench runs ``test=framing``, ``test=core_reset``
   * - R6
     - Balancing every top register to the tiles puts the port registers
       about 400 ps behind the clock pin and makes the 30 ps port skew costly.
     - serious
     - Planned: short early branch for port registers, pass-through and
       SRAM clocks, balanced trunk only for the array interface. Built:
       every top register balanced to the tiles' registers, since the
       strip's own branch needs 560 to 610 ps at SS across the 650 um strip
       and the step to the interface cost over 8,900 hold buffers
       (``runs/top_cts_first.rst``). From P15 the port registers and the
       SRAM clock pins have taps of their own, balanced at the array's
       latency with no step, because sign-off centres the port registers
       on the mean over every register (``runs/top_clock_P15.rst``).
     - ``make top-cts``, ``scripts/layout_report.tcl`` (latency and skew),
       signoff clocks check, ``scripts/flat_timing.tcl``
   * - R7
     - A load read and an H write meet in one bank when H arrives slowly.
     - minor
     - The H write has priority and the tile counts four load beats with
       gaps.
     - Bench run ``test=backpressure`` (one beat in six, random gaps)
   * - R8
     - A transfer completes on the edge at which the logic behind the port
       takes its reset.
     - minor
     - Ready registers fall on the edge after the synchronized reset asserts
       and the logic resets one cycle later (see C5).
     - Bench runs ``test=core_reset``, ``test=apb_reset``
   * - R9
     - Sweep limits 5 and 6 exceed the budget even with 16 tiles.
     - minor
     - Budget stated at sweep limit 4 and below, OVERRUN status bit.
     - Bench run ``test=sweeps``
   * - R10
     - The plan's outline figures did not close (48.9% instead of 52%).
     - minor
     - Outline derived from the measured areas at RTL freeze
       (``doc/specification.rst`` 8.2).
     - ``scripts/check_floorplan.tcl`` in CI
   * - R11
     - One late derate on typical-only SRAM views makes them slower at FF,
       so hold on their outputs is checked optimistically.
     - minor
     - 10% late at the slow corner and 10% early at the fast corner.
     - signoff sdc check, hold at FF on the SRAM read paths
   * - C1
     - A step built from sums and halves of the four element phases cannot
       diagonalize [[1,1],[1,2j]], and threshold 0 never checks convergence.
     - serious
     - Complete step: triangularize, make real by phases, real 2x2 SVD.
       Model checked against a double-precision SVD, and the schedule
       redone for the longer step.
     - ``model/bfe_model.py --check`` (includes that block), bench run
       ``test=workload``
   * - C2
     - The drop state discards the first good sounding after power-up, and
       an early h_last drops the following good sounding.
     - serious
     - An early h_last ends the bad sounding itself. CMD.RESYNC leaves the
       drop state while the source is idle.
     - Bench run ``test=framing``
   * - C3
     - A malformed sounding is found after report beats have left, and old
       tile work leaks into the next sounding.
     - serious
     - No report beat before beat 455 is accepted with h_last. An error
       cancels all tile work, and no new sounding starts until the tiles are
       idle.
     - Bench run ``test=framing``
   * - C4
     - After rst_n alone the next sounding can start before the
       configuration is resent, and runs with default Nb.
     - serious
     - h_ready stays low until the core holds the complete resent
       configuration.
     - Bench run ``test=core_reset``
   * - C5
     - Gating h_ready and apb_pready with the asynchronous reset changes them
       inside a neighbour's setup window.
     - serious
     - Reset assertion passes the two-flop synchronizer as well as release.
       Ready outputs are registers that fall on the next edge, and the logic
       behind them resets a cycle later.
     - Bench runs ``test=core_reset``, ``test=apb_reset``, output budget in
       signoff's timing
   * - C6
     - The next sounding overwrites singular values while firmware is still
       reading them.
     - serious
     - After a report the store belongs to firmware until CMD.SV_RELEASE.
     - Bench run ``test=workload``
