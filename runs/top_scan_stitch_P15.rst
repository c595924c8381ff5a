.. ===========================================================================
.. top_scan_stitch_P15.rst : top chain segments after the last tile
.. ===========================================================================

=======================================
Top chain segments after the last tile
=======================================

1 Cause
=======

Up to P14 each of the chains 0 to 3 entered the top's own segment at its
``scan_in`` port and left it through a lockup latch into the first tile.
The stitch took ``g_tile[0].u_tile/scan_in[0..3]`` off the port, so four
macro inputs of the final netlist differed from the synthesized netlist and
from the RTL. Sign-off compares macro inputs by design, and ``[[inserted]]``
ports names top-level ports only, so equiv and rtl stayed open on their
``macros`` items. The four undecided registers of ``u_report.busy_count``
were reported "with differences elsewhere", which the same macro inputs
supplied.

2 Fix
=====

``flow/scripts/bfe_top_chains.tcl`` now leaves every tile pin on the net
that the RTL gives it. For each chain it takes the ``scan_out`` port off
the last tile's ``scan_out`` net (``last_tile_net`` finds the one tile whose
chain reaches no other tile and fails otherwise), stitches the top's flops
from that net, and ends the segment at the port through the lockup latch,
which sits beside the last flop. The tile's chain already ends in its own
lockup latch, so its ``scan_out`` changes after the falling edge and the
top's first flop needs no latch of its own.

That link has half a period and 300 to 400 um of wire to the south strip,
which cannot be met at 1 GHz. It is live only while ``scan_en`` is 1, and
sign-off's shift mode times it at 10 ns. The flow SDC and the func SDC
exclude its setup check with ``set_false_path -setup -through`` the tiles'
``scan_out`` pins, beside the existing exclusion of the links into the
tiles' ``scan_in`` pins, with the same reason. A first trial named the pins
with ``-from``, which OpenSTA refuses for a block's output (STA-1554), and
the flow then worked on a -503 ps path.

3 Checks
========

``make scan-shift-top`` on the final databases of P15 and T25 traced every
chain and shifted a pattern through each in the two-state gate-level
simulation::

    chain 0: 11225 flops = 737 top + 12 x 874 (tile chain 0), 13 lockup latches, inverting, on clk
    chain 4:   125 flops = 125 top, 1 lockup latch, inverting, on pclk
    chain 0: 11225 flops, on clk, inverting, 11277 cycles checked, 0 mismatches
    scan_shift_top: PASS

Sign-off of P15 (``runs/signoff/bfe_top_P15.txt``) passed equiv and rtl,
six items each, with every macro input proved equal ("2399 of 2399 macro
inputs proved equal to the RTL") and every register's next state proved,
the four of ``u_report.busy_count`` among them. No point was left
undecided, so nothing rested on the random runs. The rows
``bfe_top:equiv:macros``, ``bfe_top:rtl:macros`` and
``bfe_top:rtl:registers`` are removed from ``signoff/pending``. The cause of
the undecided count was therefore the differing macro inputs, as the
pending row had said; synthesis still drops ``busy_count[4]``, which a
count of twelve tiles never sets.

The same run failed crossings in func: ``scan_in[0..3]`` now reach the
first tile's ``scan_in`` pins, which the search takes as a crossing from an
asynchronous input, since it cannot see that the pins reach only SI pins
inside the tile. A ``[[crossing]]`` entry of scheme ``other`` for func
gives that reason, and ``signoff run --only crossings`` then passed (12 of
12, "listed with a reason, and not verified: other/scan_in").

Sign-off's exceptions check lists the false paths of
``constraints/bfe_top.func.sdc`` lines 80 and 81 as needing the project's
proof. Both rest on the same fact, that every SE pin is driven from the
``scan_en`` port alone, which ``scripts/scan_shift_top.sh`` traces on the
final databases ("scan flop pins: 3081, reached from scan_en").
