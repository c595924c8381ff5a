.. ===========================================================================
.. README.rst : H_ERROR of a waiting beat around presetn
.. ===========================================================================

========================================
H_ERROR of a waiting beat around presetn
========================================

``probe35_tb.sv`` drives ``bfe_top`` at 1.0 GHz (clk) and 200 MHz (pclk)
and sends real beats through h_valid, h_ready, h_data and h_last. Each trial
pulses presetn at its minimum length while a beat that was accepted during
the pulse waits in the H input's port register for an abort to end, so that
the beat is checked after the release. IRQ_STATUS is then read over APB.
``probe35.sh`` takes the RTL of each commit with ``git archive``, builds it
with Verilator (``--binary --timing``, two build jobs) and runs nine pclk
phases per test, two runs at a time. ``probe35_summary.py`` folds the logs
into ``probe35_summary.txt``, which is generated.

1 Method
========

1.1 RTL
-------

Commit ``ad3cbec`` stores with each beat whether ``apb_core_rst_n`` showed
presetn when the beat was accepted (``in_apb_reset``) and passes no H_ERROR
of such a beat to the event crossing. Commit ``d48c087`` is the RTL before
it. The rtl and tb folders of ``7ec1719``, the head of main when the probe
ran, are equal to those of ``ad3cbec``.

1.2 Stimulus
------------

presetn falls phi ns after a pclk edge, with phi from 0.1 to 4.9 ns in
0.2 ns steps, and is held 20.0, 20.2 or 20.4 ns (4.0, 4.04 and 4.08 pclk
cycles). The pclk phase against clk is set per run, from 0.01 to 0.97 ns in
0.12 ns steps. With these values no presetn edge falls on a clock edge.

The source raises h_valid on a falling clk edge on which h_ready is high, so
each beat is accepted on the next rising edge. The beat that is meant to
wait is offered only when h_ready is still high after the beat before it
was accepted, and is dropped from the trial otherwise. Gaps of any length
are legal on the H input, so the source stays within the protocol. No
internal register is written.

The tests are listed in the following table. An offset counts clk edges from
the assertion (during) or from the release (late).

=============  ================================================  ======================
Test           Beats                                             Sweep
=============  ================================================  ======================
early, during  Beat 0 with h_last at offset k, then a single     k = 3 to 14,
               beat with h_last on the next edge, which waits    25 phi, 3 lengths
               out the abort of 16 cycles
drop, during   Beats 0 to 454 before the assertion, beat 455     k = 3 to 10, g = 3, 4,
               without h_last at offset k, a beat with h_last    25 phi, 3 lengths
               g edges later that ends the drop state during
               the abort, and beat 0 with h_last on the next
               edge, which waits
early, late    As early, during                                  k = 15 to 60 in steps
                                                                 of 3, 13 phi,
                                                                 lengths in turn
drop, late     As drop, during                                   As early, late, with
                                                                 g = 3, 5
=============  ================================================  ======================

In the late tests h_ready is low until 19 ns after the release, so the
first beat is taken at that point or at offset k, whichever is later.

1.3 Judging
-----------

A monitor samples the DUT 5 ps before every clk edge. A during trial is
judged only when the monitor saw every condition in the following table.
Every other trial is counted under the first condition that failed.

====================================================  ===============================
Condition                                             Signals
====================================================  ===============================
The first beat, the closing beat and the waiting      h_valid, h_ready, presetn
beat are accepted while presetn is low
The waiting beat is accepted after apb_core_rst_n     ``apb_core_rst_n``
has fallen
The waiting beat is accepted on the edge after the    h_valid, h_ready
beat before it
The closing beat is accepted in the drop state        ``u_h_in.drop``, ``in_valid``,
during the abort and ends the drop state there        ``in_last``, ``engine_clear``
(drop only)
The waiting beat stays at least 5 cycles in the       ``u_h_in.hold``
port register
The first beat's H_ERROR is checked while             ``u_h_in.h_error``,
apb_core_rst_n is low                                 ``apb_core_rst_n``
The waiting beat's H_ERROR is checked after           ``u_h_in.h_error``,
apb_core_rst_n has risen                              ``apb_core_rst_n``
====================================================  ===============================

A late trial is judged on the same sequence of beats, with the first beat
accepted 15 ns or more after the release in place of the first three rows.

IRQ_STATUS is read 40 pclk cycles after the later of the release and the
last check, and then cleared. In a during trial the waiting beat's H_ERROR
counts as delivered when IRQ_STATUS.H_ERROR reads 1. A late trial raises two
H_ERROR events, which the crossing sends in two transfers, so there the
waiting beat's event counts as delivered only when IRQ_STATUS.H_ERROR is set
and IRQ_STATUS took a second H_ERROR strobe. The monitor also counts the
transfers that ``u_cdc`` starts with H_ERROR (``event_taken`` with
``event_pending[1]``), and notes a request that is already up on the first
pclk edge out of the APB reset, which is acknowledged and not delivered. On
``ad3cbec`` it reads ``in_apb_reset`` and ``h_error_event`` at the waiting
beat's check. Times below are given from the release, and a check time is
the clk edge on which ``event_pending`` would take the event.

2 Results
=========

Every figure comes from one run of ``probe35.sh`` (54 runs and both
builds), which took 1,236 s with two runs at a time. The results per commit
are given in the following table.

=============  ========  ======  ======  =================  ===================
Test           Commit    Trials  Judged  H_ERROR delivered  Taken into crossing
=============  ========  ======  ======  =================  ===================
early, during  ad3cbec   8,100   4,260   0                  0
early, during  d48c087   8,100   4,260   1,296              4,260
drop, during   ad3cbec   10,800  3,860   0                  0
drop, during   d48c087   10,800  3,860   0                  3,860
early, late    ad3cbec   1,872   1,872   1,872              1,872
drop, late     ad3cbec   3,744   3,744   3,744              3,744
=============  ========  ======  ======  =================  ===================

2.1 Commit ad3cbec
------------------

No judged during trial set IRQ_STATUS.H_ERROR. In each of them the waiting
beat carried the mark, ``h_error_event`` stayed low at its check and the
crossing started no H_ERROR transfer. The waiting beats were accepted 15.0
to 6.1 ns before the release and checked 2.0 to 10.9 ns after it in case A
(early) and 2.0 to 7.4 ns after it in case B (drop). ``apb_core_rst_n`` rose
1.0 to 2.0 ns after the release. In case B the waiting beat spent 12 or 13
cycles in the port register, and in case A 16.

No waiting beat was accepted while presetn was low but before
``apb_core_rst_n`` fell, and then checked after it rose, so an unmarked beat
in the window was never produced. Of the trials that were not judged, 5,088
set IRQ_STATUS.H_ERROR, and every one of them had H_ERROR beats accepted 19.1
ns or more after the release and no more H_ERROR strobes than such beats.

In all 5,616 late trials the waiting beat's H_ERROR was delivered as a
second strobe. Its first beat was accepted 19.1 to 61.0 ns after the release
and the waiting beat checked 37.1 to 79.0 ns after it, with the mark clear.

2.2 Commit d48c087
------------------

Case A fails on ``d48c087`` in 1,296 of 4,260 judged trials, so the probe
can fail. The clk side took the waiting beat's H_ERROR into the crossing in
every judged trial. The event reached IRQ_STATUS when the beat was checked
4.1 to 10.9 ns after the release. Earlier checks were lost because their
request was up on the first pclk edge out of the APB reset. In no presetn
setting was a lost check later than a delivered one.

Case B does not fail in IRQ_STATUS on ``d48c087``. The waiting beat's
H_ERROR entered the crossing in all 3,860 judged trials, and each time its
request was up on the first pclk edge out of the APB reset and was not
delivered. The closing beat can be accepted three edges after beat 455 at
the earliest, so the waiting beat is checked at most 14 edges after it is
accepted, against 17 in case A. Because h_ready falls about 14 ns after the
assertion, the latest case B check lies before the point from which the
pclk side delivers. In each of the 636 settings (pclk phase, phi and
length) that judged both cases, the earliest delivered case A check came
2.0 to 3.0 ns after the latest case B check. At these presetn lengths case B
shows the fault of ``d48c087`` only at the clk side, as a transfer that
``ad3cbec`` does not start.

3 Not checked
=============

presetn was not held longer than 4.08 pclk cycles. A length of 4.1 cycles
(20.5 ns) was left out because it puts some releases on a pclk edge, and a
longer pulse moves the check earlier against the release. Only the pclk to
clk ratio of exactly 5 was run, at nine phases. Late trials could not place
a beat between 15 and 19 ns after the release, because h_ready is low until
then, and the late tests were not run on ``d48c087``.

The drop state was ended only by a beat with h_last, not by CMD.RESYNC.
REPORT_DONE and OVERRUN were not raised, rst_n was held high, and presetn
was not combined with rst_n. The source never held h_valid high while
h_ready was low. No waveform was dumped, so the cases were confirmed by the
monitor alone. No netlist or gate-level simulation was run, and the top
testbench was not rerun. ``probe35_summary.txt`` was folded a second time
from the logs of the same run after the summary gained its lines on trials
that were not judged and on presetn settings.
