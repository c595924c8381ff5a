.. ===========================================================================
.. mend_N.rst : run record, layout of the three reset mends
.. ===========================================================================

====================================
Layout of the three reset mends
====================================

1 The change
============

Commit ``ad3cbec`` stores with each beat that ``bfe_h_in`` accepts whether
``apb_core_rst_n`` showed ``presetn`` at that edge (``in_apb_reset``), and
passes no H_ERROR of such a beat to the event crossing
(``h_error_event``). The sounding state machine still takes ``h_error``.
Before it, a beat accepted late in a ``presetn`` of minimum length that
waited out an abort in the port register was checked after the release,
and its H_ERROR was collected and delivered. The locked testbench's
``apb_reset`` test now ends with 24 such pairs. On the RTL of ``d48c087``
it failed::

    error run: run test=apb_reset of bfe_top_tb does not pass: BENCH FAIL t=10212.946 ns: H_ERROR of a beat taken during a presetn of 4 pclk cycles reached IRQ_STATUS (case 4)

and on ``ad3cbec`` the top bench passed 16 of 16 runs with coverage
(``--only lock,design,bench,coverage``), with ``XCHECK PASS after 422
cycles``. The probe of ``probes_s20/issue35/`` drove real beats at nine
pclk phases. On ``ad3cbec`` no H_ERROR of a beat accepted during
``presetn`` reached IRQ_STATUS (0 of 4,260 judged trials after an early
h_last, 0 of 3,860 after a beat that ended the drop state during an
abort), and every H_ERROR of beats accepted 19.1 ns or more after the
release was delivered (5,616 of 5,616). On ``d48c087`` the first case
delivered 1,296 of 4,260. The second case was delivered in none on
``d48c087`` either, since its check comes 2 to 3 ns earlier and every
such request was refused at the pclk side's release, so that case does
not show the fault at IRQ_STATUS. The top's mutants on ``ad3cbec``
passed with 96.7% and 85% and the same four survivors as C3
(``signoff/bfe_top_mutants_s20.txt``).

2 Flow changes
==============

Four flow changes were needed for the top. None changes a command that
the tile runs, and the tile is M2's.

- The touch-up's slew passes after routing run in sessions of their own
  (commit ``7ec1719``). M2's top had stayed in its second slew round for
  2 h 40 min. On M2's database in a new session, ``remove_fillers`` took
  63 s and the incremental global route 23 s, and the same pair after a
  filler placement in one session took 34 s and 22 s, so which step held
  M2's session was not found. The tile's touch-up in M2 found no pin over
  the limit, so the moved lines do not run there.
- The top's pass-through regions are made after global placement (commit
  ``cdc40a5``). With the netlist of ``ad3cbec`` the placer's divergence
  check tripped at iteration 220, where those regions converge and the
  HPWL rises by 13%, and the placer went back to a snapshot at an overflow
  of 0.245. Global route then ran 19 extra iterations and was stopped.
  ``-disable_revert_if_diverge`` ended in GPL-0307 instead. Without the
  regions in it, global placement converged at iteration 378 with an
  overflow of 0.0998.
- The gates between a pass-through register and its pin are moved to the
  pin with it (commit ``10e1a9a``). Left where global placement put them,
  mid-strip, they made ``pt_out`` miss setup by up to 148.7 ps after
  placement.
- An input port of the top that reaches logic gets a BUFx4 by its pin in
  the touch-up (commit ``766647d``). The first touch-up of N left
  ``rpt_ready`` with no buffer, because the ECO's recovery had taken out
  the hold buffers that stood there in K1, and sign-off's ``electrical``
  check failed on it (section 5). A first form of the rule counted the
  kit's HB delay cells as logic and put 405 buffers on ``h_data``,
  ``pt_in`` and ``rpt_ready``; it was stopped in its first minutes. With
  HB cells counted as buffers, only ``rpt_ready`` gets one. The touch-up,
  final files, GDS and views were run again from the ECO's database.

3 Build N
=========

N is M2's tile and the top of ``10e1a9a`` (RTL of ``ad3cbec``), run as
``make -o tile-views top-views FLOW_THREADS=12`` on the committed tile
views. The top ran alone on the machine, so it was given 12 threads in
place of 8. Runs repeat at a fixed thread count, and the top of N is
rebuilt with ``FLOW_THREADS=12``. The table gives the top's stage times
as make reported them, in seconds, against M2's at 8 threads.

=====================  ======  ======
Stage                  M2      N
=====================  ======  ======
Synthesis              17      21
Placement              549     456
Clock tree             368     363
Global route           753     583
Detailed route         4,269   2,688
ECO                    4,529   3,156
Touch-up               n/e     1,765 and 2,900
Final files            n/e     503
GDS                    n/e     83
Views                  n/e     163
=====================  ======  ======

M2's touch-up did not end (n/e), so it has no later stages. N's touch-up
ran twice (section 2), the second time beside the tile's sign-off, and
the final files, GDS and views times are those of the first.

4 Result
========

The table gives the flow's own figures, worst over SS, TT and FF.

=====================  ===============  ===============
Stage                  M2               N
=====================  ===============  ===============
Placement              +6.9, -219.0     -0.2, -221.0
Clock tree (SS)        -10.4, +11.9     +7.9, +7.5
Global route (SS)      +4.6, +10.3      +1.1, +13.5
Routed                 +54.8, -81.1     +26.5, -15.7
After ECO              +55.5, -1.9      +49.1, +9.0
After touch-up         not ended        +32.3, +9.0
=====================  ===============  ===============

Each cell gives setup and hold slack in ps. The global route had no
overflow, and the detailed route and the ECO's route left no violation.
The ECO inserted 111 hold buffers (M2: 810) and took back 320 of 1,566.
The touch-up found no driver to strengthen before routing and no pin over
320 ps after it, so no slew pass ran. Its first run, without the input
port buffer, read setup +49.1 ps. The second, with the buffer on
``rpt_ready``, read::

    after at SS: setup 32.3 ps, hold 19.5 ps
    after at TT: setup 155.1 ps, hold 16.5 ps
    after at FF: setup 222.6 ps, hold 9.0 ps

The worst setup path is the port budget of ``rpt_ready`` into
``u_report.read_slot[0]``, which the buffer lengthens.

5 Sign-off checks
=================

On the first touch-up's database (before ``766647d``) sign-off ran the
checks in the table, without the release bars
(``signoff/bfe_top_N_first_touchup.txt``).

===========  ======  ==================================================
Check        Result  Note
===========  ======  ==================================================
placement    pass    4 of 4
slack        pass    setup +39.1 ps on ``rpt_ready``, hold +9.0 ps
equiv        pass    6 of 6
structure    pass    7 of 7
crossings    pass    12 of 12, with the new register in ``u_h_in``
clocks       pass    16 of 16
electrical   fail    port_buffers: ``rpt_ready`` meets logic unbuffered
levels       fail    the tile's report predates the top's RTL change
===========  ======  ==================================================

The tile's sign-off was run again at ``7729623`` with the release bars and
passed (``signoff/bfe_tile_N.txt``)::

    SIGNOFF PASS bfe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

On N's final databases (after ``766647d``) sign-off ran placement and
slack with ``--record``, and electrical, levels and equiv
(``signoff/bfe_top_N_record.txt``, ``signoff/bfe_top_N_checks.txt``). All
passed: setup +22.4 ps on the ``rpt_ready`` budget, hold +9.0 ps, cell
area 3,407.7 um2, 13 of 13 electrical items, and the tile's new report
accepted by ``levels``. The record in ``runs/signoff.csv`` holds these
figures.

The scan flush through both levels passed on the first touch-up's
databases (``scan_shift_top: PASS``), and again on N's (build 647 s, run
921 s, ``scan_shift_top: PASS``).

6 Not done
==========

- N's top has no sign-off run with the release bars, so the issues of
  the three mends stay open.
- No flat timing, top layout report or register-file report ran on N.
  Flat timing at SS and FF in the functional mode was started on the
  first touch-up's databases and stopped once the touch-up had to run
  again, and the shift sessions were stopped for memory (four sessions
  held 44 GB).
- A slew pass after routing in a session of its own has run only on M2's
  database, where it found nothing to strengthen. N needed none.
- The tile was not rebuilt at ``cdc40a5``, ``10e1a9a`` or ``766647d`` to
  show that their changes leave it byte for byte the same.
- The probe's second case does not fail on ``d48c087`` at IRQ_STATUS
  (section 1).
