.. ===========================================================================
.. tile_place_port_registers.rst : port registers moved to the south edge
.. ===========================================================================

=================================
Tile port registers at the pins
=================================

1 Result
========

In the first placements the registers behind the tile's pins were pulled
toward their internal loads, up to 70 um from the pins. The placed view then
showed a load pin of 13 fF (``ld_data[17]``) where the plan has a register
next to the pin, and every broadcast wire of the top ended in that load.

2 Fix
=====

The registers that a data or control port reaches through at most two gates
(186 of them) now belong to an inclusive region along the south core edge,
2.16 um tall. After global placement each one is moved onto its own pin and
the legalizer spreads them along the edge. The clock, scan and test ports
are left out, since they are not registered at the pin.

=======================  ==============  ================  ================
Figure                   No region       Edge band         At own pin
=======================  ==============  ================  ================
ld_data[17] pin load     15.1 fF         13.3 fF           0.83 fF
Worst setup slack (SS)   +1.7 ps         +1.4 ps           +1.6 ps
Total negative slack     0               0                 0
Hold (ideal clocks)      -2.5 ps         -6.7 ps           -12.6 ps
=======================  ==============  ================  ================

The hold figure falls because the port paths from the pins, which have a
minimum delay of 0, are now short. Hold is repaired after the clock tree.

3 Not checked
=============

The views are placed estimates, with a stock clock tree built in the view's
session only.
