.. ===========================================================================
.. README.rst : record of implementation runs
.. ===========================================================================

===============================
Luverne-BFE implementation runs
===============================

1 Runs
======

Each run below took one level from its synthesized netlist through
floorplan, power grid, scan insertion and placement (``make tile-place``,
``make top-place``). Timing is at SS (WC Liberty, 0.63 V, 100 C) with 5%
on-chip variation, 30 ps setup uncertainty and ideal clocks, on placement
estimates of the wires. Hold is shown before any hold repair, which comes
after the clock tree. The tile's runs from T9 on go further, through the
clock tree (``make tile-cts``) and global route (``make tile-grt``). Their
timing is taken with propagated clocks at SS and FF in one session, and
their Hold column gives the worse of the two corners after hold repair.
Overflow is given for runs that reached global route. No run has been
detail-routed, so the DRC count is not yet available (n/r). The top's runs
use a placed estimate of the tile's views, so every top figure is an
estimate, and so is every figure that rests on the SRAMs' typical-only
views.

The table lists every run that decided something. Cell area is that of the
standard cells.

=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================
Run    Level   Stage reached         Cells   Util.  WNS (ps)     TNS (ns)      Hold (ps)  Ovfl  DRC  Area um2    Record
=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================
T1     tile    RTL read (failed)     --      --     --           --            --         n/r   n/r  --         tile_synth_frontend.rst
T2     tile    timing repair (stop)  76,810  n/a    -915         n/a           n/a        n/r   n/r  n/a        tile_place_scan_enable.rst
T3     tile    placed                76,876  52.4%  +1.1         0             -2.6       n/r   n/r  8,592      tile_place_first.rst
T4     tile    placed                73,683  52.5%  +1.4         0             -6.7       n/r   n/r  8,287      tile_place_port_registers.rst
T5     tile    placed                73,435  52.4%  +1.6         0             -12.6      n/r   n/r  8,265      tile_place_port_registers.rst
T6     tile    placed                71,504  52.4%  +1.2         0             -12.7      n/r   n/r  8,086      --
T7     tile    placed                71,565  52.4%  -2.3         -0.002        -9.8       n/r   n/r  8,089      top_place_twelve_tiles.rst
T8     tile    placed                71,528  52.5%  +1.2         0             -11.4      n/r   n/r  8,085      top_place_twelve_tiles.rst
T9     tile    clock tree (failed)   --      --     --           --            --         n/r   n/r  --         tile_cts_clock_gates.rst
T10    tile    clock tree            73,626  53.8%  +1.0         0             +9.2       n/r   n/r  8,286      tile_cts_clock_gates.rst
T11    tile    global route (stop)   73,626  53.8%  --           --            --         n/a   n/r  8,286      tile_grt_first.rst
T12    tile    global route          73,626  53.8%  -118.6       -15.051       -37.9      0     n/r  8,286      tile_grt_first.rst
T13    tile    global route          74,330  54.2%  -2.5         -0.019        +10.0      0     n/r  8,350      tile_grt_first.rst
T14    tile    global route          74,367  54.3%  -2.5         -0.016        +10.0      0     n/r  8,355      tile_grt_first.rst
T15    tile    placed                71,523  52.5%  +1.2         0             -11.4      n/r   n/r  8,085      tile_route_first.rst
T16    tile    global route          --      --     -28.9        -0.271        +10.0      0     n/r  --         tile_route_first.rst
T17    tile    detailed route        --      --     -20.6        --            -18.1      0     0    --         tile_route_first.rst
T18    tile    ECO 1                 --      --     +0.3         0             +5.2       --    0    --         tile_route_first.rst
T19    tile    ECO 2                 --      --     -107.5       -7.326        -37.1      --    0    --         tile_route_first.rst
T20    tile    ECO 3 (stopped)       --      --     --           --            --         --    --   --         tile_route_first.rst
T21    tile    ECO 4                 74,522  54.4%  -5.2         -0.006        +7.9       --    0    8,317      tile_route_first.rst
T22    tile    touch-up 1            --      --     -69.1        --            +8.0       --    0    --         tile_route_first.rst
T23    tile    touch-up 2            --      --     +3.6         0             +7.9       --    0    8,317      tile_route_first.rst
T24    tile    touch-up 3            --      --     +3.6         0             +7.6       --    0    8,317      tile_route_first.rst
T25    tile    final, signoff run    74,522  54.4%  +3.6         0             +7.6       --    0    8,317      top_hold_P15.rst
P1     top     netlist (unreadable)  --      --     --           --            --         n/r   n/r  --         top_synth_blackbox.rst
P2     top     scan stitch (failed)  --      --     --           --            --         n/r   n/r  --         top_place_chains.rst
P3     top     placed                13,777  52.4%  -1,735.6     -2,495.0      -962.0     n/r   n/r  3,748      top_place_tile_view.rst
P4     top     placed                14,881  52.5%  -921.3       -416.5        -6.1       n/r   n/r  3,877      top_place_tile_view.rst
P5     top     placed                16,354  52.6%  -679.6       -14.0         -191.1     n/r   n/r  4,297      top_place_tile_view.rst
P6     top     placed                16,268  52.6%  -683.3       -12.1         -187.7     n/r   n/r  4,260      top_place_scan_links.rst
P7     top     placed                17,132  52.7%  -648.3       -15.6         -190.4     n/r   n/r  4,423      top_place_unit_regions.rst
P8     top     placed                16,641  52.6%  -682.1       -12.3         -194.8     n/r   n/r  4,308      top_place_scan_links.rst
P9     top     placed                16,687  52.6%  -681.8       -18.0         -206.7     n/r   n/r  4,313      top_place_unit_regions.rst
P10    top     placed                17,590  52.6%  -255.9       -2.8          -209.6     n/r   n/r  4,494      top_place_sram_pairs.rst
P11    top     placed                17,281  52.6%  0.0          0             -208.3     n/r   n/r  4,387      top_place_twelve_tiles.rst
P12    top     placed                16,242  52.6%  0.0          0             -202.5     n/r   n/r  3,830      top_place_twelve_tiles.rst
P13    top     final (trial)         --      --     -49.3        -0.269        -19.7      0     0    --         top_cts_first.rst
P14    top     final, signoff run    24,005  52.6%  +12.6        0             -6.0       0     0    3,710      top_route_make.rst
P15    top     final, signoff run    25,408  --     +58.6        0             +5.9       0     0    3,852      top_clock_P15.rst
P16    top     release signoff run   25,408  --     +58.6        0             +5.9       0     0    3,852      top_hold_P15.rst
C1     tile    clean make signoff    74,522  54.4%  +3.6         0             +3.5       --    0    8,317      clean_signoff_C1.rst
C1     top     clean make signoff    25,426  52.8%  +59.7        0             +4.4       0     0    3,853      clean_signoff_C1.rst
C2B    top     final (second build)  25,410  52.8%  +60.1        0             +6.7       0     n/r  3,852      top_repeatability_s10.rst
C2     tile    release make signoff  74,522  54.4%  +3.6         0             +3.5       --    0    8,317      clean_signoff_C2.rst
C2     top     release signoff run   25,410  52.8%  +60.1        0             +6.7       0     0    3,852      clean_signoff_C2.rst
C3     tile    release make signoff  74,522  54.4%  +3.6         0             +3.5       --    0    8,317      clean_signoff_C3.rst
C3     top     release make signoff  25,410  52.8%  +60.1        0             +6.7       0     0    3,852      clean_signoff_C3.rst
S12    tile    final (rebuild)       74,522  54.4%  +3.6         0             +3.5       0     0    8,317      hold_account_s12.rst
S12    top     ECO (rebuild)         --      --     +82.1        0             -3.6       0     0    --         hold_account_s12.rst
R2     tile    global route (trial)  --      --     -1.9         -0.007        +10.0      0     n/r  --         hold_recovery_s12.rst
R2     top     global route (trial)  --      --     +18.6        0             +10.0      0     n/r  --         hold_recovery_s12.rst
A      tile    final, signoff run    72,683  53.6%  -15.7        --            +3.2       0     0    8,193      hold_recovery_s12.rst
B      tile    detailed route        --      --     --           --            --         0     n/r  --         tile_repeatability_s12.rst
C      tile    touch-up              --      --     -36.7        --            +8.6       0     0    --         hold_recovery_s12.rst
T      top     final, partial run    19,369  52.7%  +42.1        0             +8.6       0     0    3,453      hold_recovery_s12.rst
D      tile    final, timing run     --      --     -6.0         -0.012        -4.3       0     0    --         enable_lead_s13.rst
E      tile    final (D again)       --      --     -6.0         -0.012        +9.6       0     0    --         enable_lead_s13.rst
F      tile    final, timing run     --      --     +5.9         0             +9.9       0     0    --         enable_lead_s13.rst
G      tile    final, signoff run    72,645  53.5%  +13.0        0             +9.3       0     0    8,186      slew_s14.rst
G2     tile    touch-up (trial)      --      --     +13.0        0             +7.8       0     n/r  --         slew_s14.rst
H      tile    final, signoff run    72,687  53.5%  +13.3        0             +9.5       0     0    8,189      slew_s14.rst
J      tile    final, signoff run    72,687  53.5%  +13.3        0             +9.5       0     0    8,189      candidate_J_s15.rst
J      top     final, signoff run    19,388  52.7%  +84.7        0             +5.2       0     0    3,449      candidate_J_s15.rst
J2     top     window, three checks  19,388  52.7%  +84.7        0             +5.2       0     n/r  3,449      candidate_J_s15.rst
J2     top     release signoff run   19,388  52.7%  +84.7        0             +5.2       0     0    3,449      clean_signoff_C4.rst
C4     tile    release make signoff  72,687  53.5%  +13.3        0             +9.5       0     0    8,189      clean_signoff_C4.rst
C4     top     final (release run)   19,388  52.7%  --           --            --         --    n/r  3,449      clean_signoff_C4.rst
R5     tile    placed (stopped)      --      --     --           --            --         n/r   n/r  --         mend_K1.rst
T26    tile    routed (stopped)      --      --     --           --            --         0     n/r  --         mend_K1.rst
K1     top     final, flow report    --      --     +35.1        0             +6.0       0     n/r  --         mend_K1.rst
M1     tile    release signoff run   72,687  53.5%  +13.3        0             +9.5       0     0    8,189      signoff_M1.rst
M1     top     signoff run, no end   --      --     --           --            --         --    n/r  --         signoff_M1.rst
M2     tile    release signoff run   72,687  53.5%  +13.3        0             +9.5       0     0    8,189      mend_M2.rst
M2     top     ECO (touch-up open)   --      --     +55.5        0             -1.9       0     n/r  --         mend_M2.rst
N0     top     final, six checks     --      --     +39.1        0             +9.0       0     n/r  3,408      mend_N.rst
N      tile    release signoff run   72,687  53.5%  +13.3        0             +9.5       0     0    8,189      mend_N.rst
N      top     final, flow report    --      --     +32.3        0             +9.0       0     n/r  --         mend_N.rst
C6     tile    release signoff run   72,687  53.5%  +13.3        0             +9.5       0     0    8,189      clean_signoff_C6.rst
C6     top     final, 13 checks      18,834  52.7%  +22.4        0             +9.0       0     n/r  3,408      clean_signoff_C6.rst
C7     tile    release signoff run   72,687  53.5%  +13.3        0             +9.5       0     0    8,189      clean_signoff_C7.rst
C7     top     signoff run, no end   18,834  52.7%  +22.4        0             +9.0       0     n/r  3,408      clean_signoff_C7.rst
=====  ======  ====================  ======  =====  ===========  ============  =========  ====  ===  =========  ===============================

The RTL changed between runs (the tile between T3 and T7, the top before
P10 and P11), which accounts for the changes in cell count. From T7 on, the
tile's chain ends sit beside its clock pin. The floorplan check
(``make check-floorplan``) was also run on broken databases, as recorded in
check_floorplan_bad_input.rst.

S12 is the rebuild of ``c6c8ff5`` in session 12, equal to C3 in every
file that it wrote. Its top stopped after the ECO, since its touch-up was
killed for memory. R2, A, B, C and T ran the flow of release 1.1 in work
(``hold_recovery_s12.rst``). A, B and C are tiles, and T is the top on
release 1.0.1's tile views.

2 Current state
===============

C7 (``clean_signoff_C7.rst``) is the layout of ``main``: commit
``215980d``, whose flow inputs equal ``398f2d6``'s (RTL of ``ad3cbec``),
built on a new machine from two empty folders like C6 and equal to C6 in
every file of both levels. Its tile passed sign-off with the release
bars, and the scan flush, four-state reset, layout, register-file and
all four flat timing reports passed on the same databases. The whole top
sign-off with the release bars had passed 26 checks, LVS among them, and
failed none when the session landed; drc, routing, levels and record had
not reported, so it gives no verdict.

C6 (``clean_signoff_C6.rst``) is the layout of commit ``398f2d6`` (RTL of
``ad3cbec``): its tile, from ``make signoff SIGNOFF_FLAGS=--release`` in
an empty folder, passed sign-off with the release bars and equals M2's
in every file, and its top, built from an empty folder on the committed
tile views, equals N's in every file. Thirteen of the top's sign-off
checks passed in runs with ``--only``, the record was renewed on it, and
the scan flush, four-state reset, layout and register-file reports
passed; the whole top sign-off did not end on it (C7 ran it on files
equal to C6's).

N (``mend_N.rst``) is the layout of all three reset mends: M2's tile and
the top of ``10e1a9a`` on the RTL of ``ad3cbec``, at ``FLOW_THREADS=12``.
Its tile passed sign-off again with the release bars at the new top RTL.
N0 is its first touch-up, on which six top checks ran and
``electrical`` failed on an unbuffered ``rpt_ready``. N is the touch-up
run again with an input port buffer (setup +32.3 ps in the flow), which
has no sign-off verdict yet. M2 (``mend_M2.rst``), the layout of
``d48c087``, has a signed-off tile and a top that stopped in its
touch-up. M1 (``signoff_M1.rst``), the build of ``31ddfaa``, has a
signed-off tile and a top whose verdict was lost with the machine.

R5, T26 and K1 (``mend_K1.rst``) are the runs of commit ``31ddfaa``,
the CORE_RESET command mend. The release run R5 was stopped after the
tile's placement, because the machine ran 2.1 to 2.8 times as long as in
session 15. T26 took the tile on from R5's placement, equal to J through
the detailed route, and K1 built the mended top on the committed tile
views to its final files and views. K1's figures are the flow's own; no
sign-off check ran on it.

Release run C4 of 1.1 (``clean_signoff_C4.rst``), one ``make signoff
SIGNOFF_FLAGS=--release`` from an empty ``build/`` at commit ``80aedd7``,
gave SIGNOFF PASS for the tile with the release bars and built a top
equal to J2's in every saved file; its top sign-off had not ended when
session 16 landed, so its top row gives no timing. J2's top passed
sign-off with the release bars in session 16
(``signoff/bfe_top_J2_release_s16.txt``). Its figures are J's, as the
rows show.

Candidate J (``candidate_J_s15.rst``) is the first build of release
1.1's flow with both levels from an empty ``build/``, at commit
``6593c30`` on a new machine. Its tile gave SIGNOFF PASS (29 checks, not
with the release bars) and repeated H in every file that could be
compared, views included; its top passed 27 checks and failed clocks on
one port register (``u_h_in.h_ready``, 52.9 ps from the mean at SS against
50 ps), with rebuilt and record open, since ``views/`` and
``runs/signoff.csv`` still held 1.0.1's top. J2 is J's build taken
through the port-window session of commit ``6495bd4`` (4 delay cells made
SLVT), whose clocks, slack and electrical checks passed (port-register
skew 38.9 ps at SS); J2's top views are committed. The Hold column of J
and J2 gives sign-off's worst corner (FF).

Release 1.1, the hold-buffer recovery, is in work on ``main`` and not
signed off. Its tile candidates A and C miss setup at SS, and its top
candidate T was built on release 1.0.1's tile views
(``hold_recovery_s12.rst``). In session 13, D (the enables' launch
registers clocked early) missed by 6.0 ps and failed hold at FF on port
inputs, a flow error since mended; E repeated D in every file; F (with
the gated branch delayed and port hold) passed sign-off's timing checks
with +5.9 ps of setup; G, the flow of ``main`` with a 20 ps setup margin,
read +3.0 ps routed and +13.0 ps after its touch-up, and the session
ended before its final files (``enable_lead_s13.rst``). D's
and F's rows give sign-off's ``--only timing`` figures, E's and G's the
flow's; their Hold column is the worst corner.

The current databases are those of C3, the one clean ``make signoff
SIGNOFF_FLAGS=--release`` at commit ``c6c8ff5`` (tag ``v1.0.1``), from an
empty ``build/`` in a fresh clone (``clean_signoff_C3.rst``). Both levels
gave SIGNOFF PASS with the release bars and every project report passed.
Every build file of both levels equals C2's, and the tile's equal C1's
and T25's, GDS dates apart. The top differs slightly from C1, because
its placement and tree now mirror cells in sessions of their own
(``top_repeatability_s10.rst``). C2 (``clean_signoff_C2.rst``) passed at
both levels too, in three make commands at two commits: its top's
release run was killed for memory once and stopped by a session's end
once before it passed.

C1, the clean run behind release 1.0 (``clean_signoff_C1.rst``), passed at
both levels, but a later clean build at the same commit failed the top's
rebuilt check, since the top's placement did not repeat then. P16 was the
first top to pass a whole sign-off run, with ``--release``
(``runs/signoff/bfe_top_release_P16.txt``), and T25 passed the tile's
(``runs/signoff/bfe_tile_release_T25.txt``).

The pictures ``bfe_tile_units.png`` and ``bfe_top_units.png``
(``layout_pictures.rst``) show the routed levels of C3 with their units.
The older pictures ``bfe_tile_place.png``, ``bfe_top_place.png`` and
``bfe_top_route.png`` show the placed levels and the routed top of P15.

3 Not checked
=============

Figures that rest on the SRAMs' typical-only views are estimates. The DRC
of the top drew 792 of its 3,960 windows, as sign-off chooses them. The
tile's mirroring runs in a session of its own since ``d90c2fb``, but its
global-route stage gave a differing database in one run of four from the
same input (``tile_repeatability_s12.rst``). Builds D and E of session 13
were equal in every file from the tree stage to the views
(``repeatability_s13/``); F and G were built once. Candidate T's levels, routing, DRC,
LVS, IR and function checks were not run, and neither were candidate C's
sign-off checks. J's tile was built from an empty folder on a new machine and
equals G and H through the detailed route and H in its views; its ECO and
touch-up ran once there. J2's top had only its clocks, slack, electrical,
lock, rebuilt, LVS, equiv, rtl, structure and placement checks run (see
``candidate_J_s15.rst`` 6); its DRC, power, IR, routing and function
checks were not run.
