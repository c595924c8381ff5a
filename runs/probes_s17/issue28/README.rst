.. ===========================================================================
.. README.rst : crossing latency probe behind the interface figures
.. ===========================================================================

======================================
Crossing latencies at the rated clocks
======================================

``probe28_tb.sv`` drives the RTL of commit ``31ddfaa`` at 1.0 GHz and
200 MHz and measures the latencies that doc/interface.rst 5.1, 6.1 and 6.2
give. ``probe28.sh`` builds it with Verilator and runs it at 50 pclk phases
(0.01 to 0.99 ns within the clk period), two runs at a time, and
``probe28_summary.py`` folds the logs into ``probe28_summary.txt``, which is
generated and committed with them. APB inputs are driven 0.1 ns after the
pclk edge. The first version drove them on the edge, which let writes be
missed, and gave no figure that was used.

The lines of the summary behind the documents:

=================================  ===========================================
Document figure                    Summary line
=================================  ===========================================
Core read wait states              ``reads kind 0..1 gap0 5 gap1 4 gap2 3``
Wait states after presetn          ``after presetn kind 0..3 setup on edge``
CFG_SYNCED, 55 ns                  ``cfg worst 11 pclk cycles``
CMD acts, 34 ns                    ``cmd worst 33.01..33.99 ns``
IRQ_STATUS, 46 ns                  ``event worst 45.01..45.99 ns``
h_ready after rst_n, 42 ns         ``rst_n released: h_ready high at most``
h_ready after presetn, 24 ns       ``presetn released: h_ready high at most``
h_ready at presetn                 ``presetn asserted: h_ready fell on clk edge 4``
Events lost at rst_n               ``rstloss alone`` and ``rstloss gap 1..3``
Beat after a drop-ending h_last    ``dropabort``
=================================  ===========================================

The 46 ns and the 32-cycle window of lost events come from two events
forced one clk cycle apart at the crossing's inputs (``report_done`` and
``overrun``), closer than the ports can raise them. A single H_ERROR at
the port reached IRQ_STATUS within 14.4 ns. The singular-value read of
three wait states was simulated, and its fourth, which needs an exactly
coincident clock edge or a drain write in the same cycle, was derived from
the RTL only. The worst case of CMD.SV_RELEASE to h_ready (35 ns) is the
CMD figure plus one clk edge, derived; the idle case gave 9.99 ns. Every
figure assumes that a synchronizer takes a new value on the first edge
after it changes.

``probe28_tone.py`` runs the tone of doc/tile.rst 11 through the
bit-accurate model (``probe28_tone.txt``): off-diagonal 0.109 at sweep
limit 3 and 0.0117 at sweep limit 4.
