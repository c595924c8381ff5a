.. ===========================================================================
.. input_lead.rst : trial, the tile's ld_data registers clocked early
.. ===========================================================================

=================================================
Trial: the tile's ld_data registers clocked early
=================================================

1 Idea
======

The tile's largest hold class in release 1.1 is ``ld_data`` to its 128
input registers, two cells a bit (259 of J's 432, ``hold_account_s15/``).
The port budget gives these inputs a min input delay of 0 at the mean
clock arrival, and the reference register's clock path and the capture
register's part at the root, so no reconvergence pessimism is credited.
At FF the need is 49.1 ps against 37.6 ps for one HB4xp67. On the tree
stage's estimate the registers sit -0.4 to +5.7 ps from the mean at SS,
so a lead of 25 to 45 ps stays inside the port window (50 ps, and the
enable lead's own limit of 45 ps) and should leave one cell a bit.

2 Runs
======

``tile_cts_input_lead.tcl`` is the tree stage of commit ``80aedd7`` with
one step added after the enable lead: ``lead_input_registers`` from
``input_lead.tcl``, which feeds each group of ``ld_data`` registers from
the input net of its leaf buffer's parent through a new BUFx12, judged by
the enable lead's own limits (lead 10 to 60 ps, clock slew 55 ps, 45 ps
ahead of the mean at most, 60 ps kept on the inputs). Each run started from
J's ``4_place.odb`` in a scratch folder, on 3 threads, beside the release
run; base and lead2 were then taken through the mirroring and
``tile_grt.tcl`` unchanged. The baseline reproduced J's tree stage (379
hold cells, 256 of them on ``ld_data``, the counts of J's ``5_cts``).

=====  =======================================  ============================================
Run    Grouping and placement of the buffer     Result
=====  =======================================  ============================================
base   no lead                                  379 hold cells, 256 on ``ld_data``
lead   one buffer for all the registers under   clock slew 199.1 ps on one group, lead
       a parent net, beside the parent buffer   -12.9 ps with two in a row; nothing led
lead2  one buffer a leaf, at the group's        all 128 led 24.3 to 43.8 ps; 242 hold cells,
       centre                                   128 on ``ld_data`` (see below)
lead3  one buffer a leaf, beside the parent     clock slew 76.5 to 123.1 ps on every group,
       buffer first                             which then fell back to lead2's choice
=====  =======================================  ============================================

lead3 repeated lead2 line for line and was stopped before its global
route. The lines of lead2 at the tree stage (``input_lead_logs/``)::

    input lead: 27 registers on clknet_leaf_81_clk_regs led 43.1 to 43.6 ps from clknet_1_0_0_clk_regs by 1 (clock slew 28.0 ps)
    input lead led: 128 registers, clock at SS from the mean -32.7 to -25.6 ps (mean arrival 297.4 ps)
    [INFO RSZ-0032] Inserted 257 hold buffers.
    input lead hold cells: 242 in the tile, 128 into ld_data_q*, 1 within 12 levels after it

3 Global route
==============

At global route the gain was gone. The stage's hold repair, on
global-route parasitics, put the second cell back on every ``ld_data``
bit, 176 cells in all::

    base   hold recovery: 8 of 379 hold buffers removed, 371 kept
           [INFO RSZ-0032] Inserted 19 hold buffers.
    lead2  hold recovery: 8 of 242 hold buffers removed, 234 kept
           [INFO RSZ-0032] Inserted 176 hold buffers.

``input_lead_count.tcl`` on both ``6_grt.odb`` (placement estimates):
389 hold cells in base and 409 in lead2, 256 on ``ld_data`` in each.
The stage's own report read setup +4.5 ps at SS and hold +10.1 ps at FF
in base, as in J's ``6_grt.rpt``, and +15.3 ps and +10.2 ps in lead2.
The new buffers were not moved, and with the tree stage's wire model
(``input_lead_path.tcl``) the lead stood in ``6_grt.odb`` as it had in
``5_cts.odb``. Each new buffer hangs on a level-1 net
(``clknet_1_0_0_clk_regs``, 12 loads, 53.8 ps of slew) through a long input
wire and drives 14 to 30 registers with 84 ps of delay, so the lead
rests on the tree stage's M5 estimate of clock wires. The global route's
parasitics of those wires were not read, so why the lead was lost there
is not known.

4 Outcome
=========

The lead was not put into the flow. Three placements were tried at the
tree stage. One failed the clock slew limit, one lost its gain at global
route, and one fell back to the second. A further attempt would make the
lead at global route, on that stage's parasitics and ahead of its hold
repair, or drive each group with a stronger buffer beside the parent.
The hold from the led registers' own outputs fell from 22.6 to 2.2 ps
at FF with the lead, and the tree stage's repair mended it with one cell.
