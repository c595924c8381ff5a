.. ===========================================================================
.. top_hold_P15.rst : hold and port slew after the touch-up
.. ===========================================================================

=====================================
Hold and port slew after the touch-up
=====================================

1 Cause
=======

P14 missed hold by 6.0 ps at FF and 5.7 ps at TT. ``eco.tcl`` named the
output net of each copy of a split clock leaf like the copy itself. Reading
``7_eco.spef``, OpenSTA then took the net's nodes for the instance's pins::

    [WARNING STA-1652] build/bfe_tile/7_eco.spef line 2310494, pin clkbuf_leaf_76_clk_regs_split0:150 not found.

so the ECO's last timing and the touch-up timed those leaves' sinks without
their wires, and the touch-up judged hold optimistically. The final stage
renamed such nets before writing its SPEF, which is why the final report
and sign-off saw misses that the touch-up had not. The touch-up also timed
only SS and FF, while sign-off's worst hold in P14 was as bad at TT.

2 Fix
=====

``eco.tcl`` names a copy's net ``<copy>_net``, and ``touchup.tcl`` times
SS, TT and FF and prints the figures of each corner. The script is shared,
so the tile's ECO, touch-up, final files and views were built again (T25).
The tile's ECO split its one leaf as before. The touch-up log has no
STA-1652 now, and T25's databases and views are the same files as T24's
(``cmp`` on the LEF and the three Liberty views), so the top was not
rebuilt for the tile. T25 passed a whole sign-off run
(``runs/signoff/bfe_tile_T25.txt``).

3 Touch-up against sign-off
===========================

The touch-up's own figures on its extracted SPEF, and sign-off's on its own
extraction, func mode. Sign-off's FF figure for the tile is an input port
path (``ld_data[121]``), which the flow SDC times against another reference
than the func SDC.

======  ======  ==============  ==============  ==============  ==============
Level   Corner  Touch-up setup  Sign-off setup  Touch-up hold   Sign-off hold
======  ======  ==============  ==============  ==============  ==============
T25     SS      +3.6 ps         +3.6 ps         +10.2 ps        +10.2 ps
T25     TT      +190.1 ps       +210.8 ps       +7.8 ps         +7.8 ps
T25     FF      +241.0 ps       +267.6 ps       +7.6 ps         +3.5 ps
P15     SS      +80.4 ps        +58.6 ps        +9.8 ps         +9.8 ps
P15     TT      +187.8 ps       +173.3 ps       +7.4 ps         +7.4 ps
P15     FF      +250.2 ps       +236.0 ps       +5.9 ps         +5.9 ps
======  ======  ==============  ==============  ==============  ==============

At the top, the touch-up's hold equals sign-off's at all three corners.
Setup differs because the flow SDC leaves ``scan_en`` free and cuts other
paths than the func SDC (sign-off's worst is ``rpt_ready`` into the report
port's clock gate).

4 Port slew
===========

P15's sign-off failed electrical on one pin: ``pt_out[38]`` at 327.1 ps at
SS against 320 ps, driven by a BUFx4 output buffer. The touch-up's slew
search had listed it ("1 drivers over 305 ps, 0 made stronger"), but it
looked the name up as an instance pin, so a port found no driver, and its
table had no stronger BUFx4. At the top it now also takes the ports that
the report lists and offers BUFx6f for a BUFx4. The tile's search is left
as it was, and its touch-up, run again, gave the same database. P16 is P15
with the touch-up run again.

In P16 the touch-up made 10 of 11 drivers stronger, the port buffer among
them, and left two pins between 305 and 320 ps. Hold and setup at each
corner are the same as in P15. A sign-off run of P16 limited to slack,
clocks, electrical, sdc, constrained, exceptions, crossings, equiv and rtl
(``runs/signoff/bfe_top_P16_partial.txt``) passed all nine once the stale
pending row was removed. Its worst slew is 314.5 ps at SS (``_15206_/A``),
and ``pt_out[38]`` reads 294.3 ps at TT. DRC, LVS, routing, drop and power
were not run on P16. Its 42 rerouted nets lie inside P15's passing layout,
but that does not stand in for a run.

5 Not checked
=============

P16 has not had a whole sign-off run, and ``make signoff`` has not been run
from an empty ``build/``.
