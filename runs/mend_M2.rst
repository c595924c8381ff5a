.. ===========================================================================
.. mend_M2.rst : run record, layout of the IRQ event mend
.. ===========================================================================

================================
Layout of the IRQ event mend
================================

1 The change
============

Commit ``d48c087`` samples ``presetn`` on ``clk`` with a ``bfe_reset_sync``
of its own (``u_apb_core_sync``) and clears the clk side's pending IRQ
events while it shows the reset (``rtl/top/bfe_cdc.v``,
``rtl/top/bfe_reset_ctrl.v``, ``rtl/top/bfe_top.v``). Before it, an
event collected behind the transfer that the pclk side refuses at its
release was delivered. The locked testbench's ``apb_reset`` test ends
with twelve pairs of H_ERROR events raised during ``presetn``. On the RTL
of ``ded8497`` it failed::

    FAIL  bench        15 of 16 items passed, 46 s
            fail run/test=apb_reset: BENCH FAIL t=6285.418 ns: H_ERROR raised while presetn was asserted reached IRQ_STATUS (case 2)

and on ``d48c087`` every top bench run passed, with coverage
(``--only lock,design,bench,coverage``) and ``XCHECK PASS after 422
cycles``.

A first mend (``d6ea9a6``) cleared the pending events from the APB reset
indicator, which falls two to three clk cycles after the pclk side's
second edge after the release. The testbench leaves an event unjudged
only up to that second edge, so an event raised in the gap would have
been lost where the testbench expects it. The probe of
``probes_s19/issue32/`` measured events lost up to 10.8 ns after the
release on ``d6ea9a6`` and up to 7.8 ns on ``d48c087``, none raised while
``presetn`` was low kept, and none lost after the first kept one. The
``crossings`` check passed on the placed top of ``d48c087`` with the new
synchronizer listed (12 of 12 items).

2 Build M2
==========

M2 ran as two runs side by side at 8 threads each, from empty folders:

- The tile, ``make tile-gds tile-views`` at ``ded8497`` (the tile's
  inputs are those of ``d48c087``). Every one of its 26 saved files equals
  M1's, C4's and J's (``repeatability_s19/bfe_tile_checksums_M2.txt``).
  Its sign-off with the release bars passed, 20:31 to 21:13 UTC
  (``signoff/bfe_tile_M2.txt``)::

      SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

  ``make report-regfile`` (30.0% of the tile's cell area, read setup
  +48.6 ps, write setup +14.4 ps) and the tile's layout report (6
  sessions passed, utilization 53.5%) passed on it.
- The top, ``make -o tile-views top-views`` at ``d48c087`` on the
  committed tile views, which equal M2's own.

The table gives the top's stage times as make reported them, in seconds,
against K1's.

=====================  ======  ======
Stage                  K1      M2
=====================  ======  ======
Synthesis              25      17
Placement              727     549
Clock tree             501     368
Global route           746     753
Detailed route         4,778   4,269
ECO                    4,043   4,529
Touch-up               3,634   not ended
=====================  ======  ======

3 Result
========

The global route read setup +4.6 ps at SS and hold +10.3 ps at SS and
+10.0 ps at FF. The detailed route left no violation. The ECO read::

    routed: setup 54.8 ps, hold -81.1 ps
    hold recovery: 195 of 1789 hold buffers removed, 1594 kept
    after ECO: setup 55.5 ps, hold -1.9 ps

with 810 hold buffers inserted. The touch-up started at 20:22 UTC. Its
route repair ended with no violation, and at 21:23 it wrote its database
and parasitics and printed ``slew after routing, pass 1: 1 pins over 320
ps``. It then removes the fillers, starts an incremental global route
and makes the driver stronger (``flow/scripts/touchup.tcl``). It was
still in that step at 00:06 UTC, with no further line in its log and
without its stamp, when the session had to land. Which command held it
was not traced.

4 Not done
==========

- The top of ``d48c087`` has no final files, GDS, views or sign-off, and
  its record was not renewed. No scan flush, flat timing or top layout
  report ran on it.
- The top's mutants were not run on ``d48c087``.
- The touch-up's long run after its first slew pass was not diagnosed.
