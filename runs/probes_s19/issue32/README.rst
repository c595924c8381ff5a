.. ===========================================================================
.. README.rst : IRQ events lost around presetn
.. ===========================================================================

==================================
IRQ events lost around presetn
==================================

``probe32_tb.sv`` drives ``bfe_top`` at 1.0 GHz (clk) and 200 MHz (pclk),
pulses presetn and raises IRQ events at a time d from its release. It
reads IRQ_STATUS over APB 40 pclk cycles after the later of the release
and the event, and an event that is not set there is counted as lost.
``probe32.sh`` takes the RTL of each commit with ``git archive``, builds
it with Verilator and runs every test at each pclk phase, two runs at a
time. ``probe32_summary.py`` folds the logs into ``probe32_summary.txt``,
which is generated.

1 Method
========

The RTL under study is commit ``d6ea9a6``, where event_pending is cleared
while apb_in_reset is 1. Commit ``d48c087``, which clears it from presetn
on a clk synchronizer of its own (apb_core_rst_n), landed while the probe
was written and was run as well. The pclk phase is the offset of the pclk
edges within the clk period.

========  ====================  ======  ======================
Commit    pclk phases (ns)      Runs    Trials per run
========  ====================  ======  ======================
d6ea9a6   0.01 to 0.99, 0.02    50      4,020
d48c087   0.01 to 0.97, 0.08    13      4,020
========  ====================  ======  ======================

An event is counted from the clk edge that accepts its beat, as in
doc/interface.rst 6.1, one edge before event_pending takes it. h_ready is
low from about 12 ns after the assertion until about 20 ns after the
release, so no beat can be taken at the port in the window of interest.
The H_ERROR beat (beat 0 with h_last) is therefore written into the H
input's port register (``u_h_in.in_valid`` and ``in_last``) 0.2 ns after
the edge that would have taken it, and REPORT_DONE into ``u_report.done``.
Every trial checks on event_pending that the H_ERROR was taken on its own
edge, or dropped there by the clear and not taken on the next four edges.
d is swept in 0.2 ns steps at five clk edges within the pclk period.

The tests are listed in the table.

=========  ==================================================================
Test       Stimulus
=========  ==================================================================
alone      One H_ERROR at d = -20 to +30 ns, presetn held 40 ns
pending    As alone, with REPORT_DONE raised on the last clk edge before the
           clear, so that its request is still up at the release
during     One H_ERROR from the assertion to the release of a 20 ns pulse
port       Real H_ERROR beats offered 0 to 70 ns after the assertion of a
           40 ns pulse and taken when h_ready is high
lead       REPORT_DONE 8 ns before to 12 ns after the assertion, and an
           H_ERROR at d = 12 ns
=========  ==================================================================

2 Results on d6ea9a6
====================

An IRQ event raised while presetn is asserted, or up to 11 ns after its
release, is lost, and every later event is delivered. The clear ends on
the clk edge two pclk edges and two clk edges after the release, 6.2 to
11.8 ns after it. An event is lost exactly when event_pending takes it on
or before that edge, in every one of the 125,500 judged trials. The
expected bound of about 13 ns counts to the first clk edge on which
event_pending keeps an event. Counted from the accepting edge it is
11 ns, and the largest lost d on the 0.2 ns grid is 10.8 ns.

The figures over all 50 phases are given in the table.

==========================================  ============================
Result                                      d6ea9a6
==========================================  ============================
alone, lost up to / first kept at           10.8 ns / 6.2 ns
alone, lost after first kept in a sweep     0
pending, lost up to / first kept at         10.8 ns / 6.2 ns
pending, lost after first kept in a sweep   0
pending, first request up at the release    62,750 of 62,750
pending, REPORT_DONE in IRQ_STATUS          0
Raised while presetn low, kept              0 of 75,000
Port beats taken while presetn low, kept    0 of 13,170
Port beats taken after the release, lost    0 of 12,080 (from 19.7 ns)
H_ERROR taken off its edge                  0
==========================================  ============================

The 75,000 events raised while presetn was low are the 500 of each run's
during test and the 1,000 with d below 0 of its alone and pending tests.
A REPORT_DONE raised from 1 ns before to 10 ns after the assertion still
had its request up at the release. An H_ERROR 12 ns after the release
was delivered behind it in all 25,250 lead trials.

3 Results on d48c087
====================

On d48c087 the clear ends 1.0 to 1.8 ns after the release, but an event is
still lost when its request reaches the pclk side before that side leaves
reset, because a request that is up at the release is acknowledged and not
delivered. In 1,495 of 16,315 alone trials an event that event_pending had
taken was lost in this way, with d from 1.0 to 7.8 ns. The window
therefore ends at the second pclk edge after the release, not at the clk-
side view of it, and by the RTL it stays below 8 ns. The statement "lost
up to 10 ns after its release" holds on this RTL, and the clk-side clear
alone does not give a shorter one.

The figures over 13 phases are given in the table.

==========================================  ============================
Result                                      d48c087
==========================================  ============================
alone, lost up to / first kept at           7.8 ns / 3.2 ns
alone, lost after first kept in a sweep     0
alone, lost after event_pending took it     1,495 of 16,315
pending, lost up to / first kept at         0.8 ns / 1.0 ns
pending, first request up at the release    7,826 of 16,315
Raised while presetn low, kept              0 of 16,120
Port beats taken after the release, lost    0 of 3,139 (from 19.7 ns)
H_ERROR taken off its edge                  0
==========================================  ============================

A REPORT_DONE has its request up at the release on d48c087 only when it
is raised 1 ns before to 0 ns after the assertion, since the clk side
clears it two clk edges into the pulse. The pending figures are judged
on those 7,826 trials only. Behind such a request the second event waits
for the refused transfer to end and is delivered from 1.0 ns.

4 Not measured
==============

Events raised before the assertion were not judged beyond the lead test,
since presetn clears IRQ_STATUS in any case. Real beats cannot be taken
from about 12 ns after the assertion to about 20 ns after the release, so
the window itself was measured only with the written port register. Only
H_ERROR was raised as the judged event, and overrun not at all. rst_n was
held high throughout, and presetn was not combined with rst_n. No netlist
or gate-level simulation was run, and probe28's own tests were not rerun.
