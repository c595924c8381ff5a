.. ===========================================================================
.. top_route_trial.rst : first routed top and its sign-off run
.. ===========================================================================

=====================================
First routed top and its sign-off run
=====================================

1 Build
=======

The first routed top (P13) was built in ``build/top_trial`` from the top
placed on the tile's first-ECO views (P12 rebuilt with the scan fixes,
16,420 cells, 0.0 ps at SS with ideal clocks). Its stages ran the committed
scripts of the day one after another on 6 threads: ``top_cts.tcl``,
``top_grt.tcl``, ``drt.tcl``, ``extract.tcl``, ``eco.tcl`` (fourth version)
and ``final.tcl``, then ``gds.sh`` with ``FLOW_BUILD``. The tile's LEF of
that time is byte-identical to the final one, so the layout fits the
current tile, while its timing was repaired against the first-ECO Liberty.
The tree was the one of ``runs/top_cts_first.rst``, without the buffer
below each tile clock pin that ``top_cts.tcl`` has since gained.

==============================  ===========  ===========  ===========  ===========
Stage                           Setup, SS    Hold, SS     Setup, FF    Hold, FF
==============================  ===========  ===========  ===========  ===========
Clock tree                      0.0 ps       +6.6 ps      +15.0 ps     +7.5 ps
Global route (0 overflow)       0.0 ps       +10.5 ps     0.0 ps       +8.9 ps
Detailed route (extracted)      -0.1 ps      -41.8 ps     --           --
ECO 4, whole top routed again   -23.6 ps     -3.6 ps      --           --
Final report                    -49.3 ps     -12.4 ps     +123.4 ps    -19.7 ps
==============================  ===========  ===========  ===========  ===========

Detailed routing took 27 minutes (peak 18.3 GB) and ended with no router
violation. The ECO split 17 clock leaves over 60 ps at SS, among them the
six BUFx4 delay buffers that each drove two tile clock pins (139 to 179 ps),
added 637 hold buffers and routed the whole top again. As in the tile, the
whole-level route moved slack away from what the repair had seen.

2 Sign-off
==========

``signoff run signoff/bfe_top.toml -D top_build=build/top_trial`` was run
on P13 with the configuration of commit ``c0501ef``. The out-of-memory
killer stopped it after about 76 minutes, when signoff's own process held
36 GB beside a tile flow run, so slack, clocks, electrical, DRC, LVS and
drop were not judged. A top run needs the machine to itself. The excerpt is
``runs/signoff/bfe_top_P13.txt``. Three findings were acted on at once:

- ``structure`` listed the five lockup latches and 18 unread APB inputs
  (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``). Both are now under
  ``[[allow]]`` with their reasons, and a rerun of ``structure`` alone
  passed.
- ``gatesim`` failed every run from the all-ones start on the register
  file's write-collision assertion, which fired before reset. A first fix
  that qualified the assertion with the tile's reset left the synthesized
  netlist byte-identical but did not help, since from all ones the reset
  flop itself starts released. The testbench now turns the design's
  assertions off (``$assertoff``) until 24 cycles of reset have passed.
  ``signoff run --only bench,gatesim`` on P13 then passed 16 of 16 and 24 of
  24.
- ``equiv`` and ``rtl`` find the first tile's four ``scan_in`` pins driven
  by the top's chain segment instead of the ports. ``[[inserted]]`` takes
  top-level ports only, so this cannot be declared, and it stays open.

3 Not checked
=============

The top has not been rebuilt by ``make top-gds`` on the final tile views,
so P13 is not a product of the committed flow. Flat timing and the layout
report have not run on P13.
