.. ===========================================================================
.. layout_pictures.rst : unit pictures of the routed tile and top
.. ===========================================================================

====================================
Unit pictures of the routed levels
====================================

1 Pictures
==========

``bfe_tile_units.png`` shows the routed tile of candidate J of release
1.1 (``candidate_J_s15.rst``), and ``bfe_top_units.png`` the routed top of
build N (``mend_N.rst``), each with its placed cells coloured by
unit. Both are drawn by ``scripts/unit_picture.py`` through
``make pictures`` (``scripts/pictures.mk``), which reads the DEF that the
final stage writes beside its database. The script reads the DEF and the
LEF sizes of the cells and macros, and renders with the klayout module of
``$PYTHON_EXE``. Each level takes about 5 s on one thread, and a second run
gave byte-identical files.

The top's picture was drawn from N's final DEF (written 2026-12-30 06:59
UTC) by ``scripts/unit_picture.py`` with the arguments of ``make
pictures``, run by hand in N's clone on 2026-12-30, since that folder's
tile stamps are keyed to an earlier commit and make would have rebuilt
the tile. Its legend gives N's counts (6,302 hold and repair buffers and
1,085 clock tree buffers). M1's picture, now replaced, gave 6,923 and
1,057. The input port buffer of ``rpt_ready`` (``port_buffer_in_0``)
is drawn as the one cell of "top registers", since the script does not
know that name. N's tile equals J's in every file, so the tile's picture
was kept.

The tile's picture was drawn from J's final DEF by ``make pictures`` in
J's clone on 2026-12-28 (about 00:00 UTC); its legend gives J's counts
(707 hold and repair buffers and 272 clock tree buffers). J's top
picture, now replaced, gave 6,840 and 1,110. The counts and the table in the rest
of this record are those of the earlier drawings from C1 and C3.

The pictures were first drawn from run C1 and drawn again from C3's final
DEF files by ``make pictures`` in C3's clone on 2026-12-26 (19 s for both
levels). C3's tile is byte-identical to C1's, so its counts are C1's; the
top's counts differ from C1's by 16 hold and repair buffers and 17 fill
cells.

The sources and outputs are listed in the table below.

=========  ===============================  ======================  ===================  ==========
Level      DEF read                         Written (UTC)           Picture (pixels)     File size
=========  ===============================  ======================  ===================  ==========
bfe_tile   ``build/bfe_tile/8_final.def``   2026-12-26 18:23        1500 x 881           159 KB
bfe_top    ``build/bfe_top/8_final.def``    2026-12-26 20:07        1500 x 1176          70 KB
=========  ===============================  ======================  ===================  ==========

Each picture carries the DEF path and its date in its title, axis ticks in
micrometres (20 um steps for the tile, 100 um for the top) and a legend with
the cell count of every colour. The top picture also shows the 12 tile
macros by instance name, the four SRAMs (S1 to S4, named in the legend),
the clock trunk, H bar, row nodes, tile-pin taps, early head and spine
buffers as open squares, the nets they drive in black and every other
clock net in magenta. A detail view beside the legend shows x 410 to
490 um and y 0 to 110 um of the top at true cell size. Elsewhere in the
top picture every cell is drawn at least 3 pixels square, because a cell
is about one pixel wide at that scale.

2 Cell assignment
=================

A cell belongs to the unit whose instance prefix starts its name (for
example ``u_regfile`` or ``u_cordic_0``). Cells that the flow added are
recognized by their names: clock buffers (``clkbuf_*``, ``clock_*``,
``delaybuf_*``), hold and repair buffers (``hold*``, ``wire*``,
``load_slew*``, ``max_length*``, ``output*``, ``port_buffer_*``,
``rebuffer*``, ``clone*``) and scan lockups. Synthesis names some logic
cells only by number (``_09321_``). Each of these takes the unit that most
of its neighbours on signal nets belong to, pass by pass outwards from the
named cells. Nets with more than 64 cells and clock nets are left out of
the vote. This is an inference from connectivity, so the "by nets" column
is an estimate of where that logic belongs. For example, the 577 such cells
given to the pass-through bus are inverters along the crossing
(``u_passthru.crossing[*]``). Every unit must have cells, and every instance
prefix must belong to a unit, or the script fails before it draws.

The tile's cells are counted in the table below.

=====================  ===============  ========  ========  ========
Unit                   Prefix           By name   By nets   Total
=====================  ===============  ========  ========  ========
register file          ``u_regfile``    22,110    191       22,301
CORDIC 0               ``u_cordic_0``   12,428    0         12,428
CORDIC 1               ``u_cordic_1``   12,387    0         12,387
operand select         ``u_operand_*``  1,390     0         1,390
pair sequencer         ``u_seq``        5,134     35        5,169
angle                  ``u_angle``      4,603     0         4,603
off-diagonal test      ``u_offdiag``    4,217     16        4,233
writeback              ``u_writeback``  1,686     150       1,836
load                   ``u_load``       3,466     320       3,786
drain                  ``u_drain``      3,518     5         3,523
tile registers         (no prefix)      151       --        151
clock tree buffers     --               271       --        271
hold, repair buffers   --               2,440     --        2,440
scan lockups           --               4         --        4
=====================  ===============  ========  ========  ========

The 74,522 cells are those of T25, C1 and C3 in the run table. The register file
fills the lower left of the tile and the two CORDICs share its upper half.
Load and drain lie in the south-east corner, and the tile registers along
the south edge.

The top's own cells are counted in the table below.

=====================  ===================================  ========  ========  ========
Unit                   Prefix                               By name   By nets   Total
=====================  ===================================  ========  ========  ========
H input                ``u_h_in``                           169       643       812
load broadcast         ``u_bcast``                          692       1,104     1,796
tone scheduler         ``u_sched``                          137       501       638
drain                  ``u_drain``                          312       789       1,101
quantizer              ``u_quant``                          388       1,583     1,971
report                 ``u_report``                         447       1,593     2,040
SRAM wrappers          ``u_h_store u_v_store u_sv_store``   115       585       700
pass-through bus       ``u_passthru``                       578       577       1,155
APB registers          ``u_apb_regs``                       66        334       400
crossings, resets      ``u_cdc u_reset_ctrl``               161       478       639
sounding               ``u_sounding``                       30        78        108
clock tree buffers     --                                   1,113     --        1,113
trunk, spine buffers   ``clock_root``, ``clock_trunk`` ...  48        --        48
hold, repair buffers   --                                   12,884    --        12,884
scan lockups           --                                   5         --        5
=====================  ===================================  ========  ========  ========

The 25,410 standard cells equal the count given for C3 in the run table,
and no numbered cell of either level is left
without a unit. Of the top's 1,173 clock nets, 49 are driven by the trunk
buffers or the ``clk`` port. The broadcast and drain registers line the
south edges of the tile rows, the quantizer, report, APB and crossing logic
sit east of S4 and above S3, and the H input sits beside S2.

3 Failure on bad input
======================

The checks of the script were run on bad input, and each one stopped the
run with a non-zero exit status before any picture was written. The first
two runs used copies of the script in ``/tmp`` whose tile unit table was
edited, with the prefix ``u_regfile`` misspelled in one and a unit
``u_spare`` added in the other.

=================================================  ==========================================================================================
Input                                              Message
=================================================  ==========================================================================================
prefix ``u_regfiles`` in place of ``u_regfile``    ``unit_picture: FAIL no unit matches these instance prefixes: u_regfile (22110 cells)``
unit ``u_spare`` added                             ``unit_picture: FAIL units with no cells: spare``
tile's table on the top DEF                        ``unit_picture: FAIL DEF holds design bfe_top, not bfe_tile``
top without the tile's LEF                         ``unit_picture: FAIL masters missing from the LEFs: bfe_tile (12)``
``make pictures`` with ``PYTHON_EXE`` unset        ``pictures: PYTHON_EXE is not set``
=================================================  ==========================================================================================

4 Not shown
===========

Fill, decap and tap cells are not drawn (255,829 in the tile, 584,888 in the
top). Neither picture shows signal or power routing, pins or blockages, and
the tile picture shows no clock nets. The tile macros in the top are
outlines, and their content is the tile picture. Hold and repair buffers
take part in the vote but are drawn in grey. The pictures were made from
the DEF files, so the ``.odb`` databases written beside them were not
read, and the two were not compared.
