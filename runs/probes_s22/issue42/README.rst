.. ===========================================================================
.. README.rst : the command check on faulty inputs
.. ===========================================================================

==================================
The command check on faulty inputs
==================================

``tests/cmd/run.sh`` (``doc/verification.rst`` 8.1) was run three times in
session 22, on the RTL of ``ad3cbec`` with the tree of this commit. The
outputs below are copied from the terminal.

1 As committed
==============

``./tests/cmd/run.sh`` in the checkout::

    == bfe_top_cmd_tb: ignored commands at the ports of bfe_top
    copy       expected     result                                   verdict
    rtl        CMD PASS     CMD PASS                                 ok
    cmd_or     CMD FAIL     CMD FAIL:                                ok
               FAIL: case 1, CMD.SV_RELEASE in the drop state, store not owned: STATUS.DROP reads 0, expected 1 (190.2 ns)
               FAIL: case 2, CMD written with no bit set in the drop state: STATUS.DROP reads 0, expected 1 (320.2 ns)
               FAIL: case 3, sounding in the drop state: 48 report beats (2790.2 ns)
    run time 28 s
    CMD CHECK PASS

The copy's log went on with ``beat 0 not taken within 400 cycles`` in case 4
(the store was owned after the report of case 3), case 5 and case 6 with
STATUS.SV_OWNED reading 0, and h_ready high in 238 cycles of cases 5 and 6,
and ended with ``CMD FAIL: 7 checks failed``.

2 The fault in the RTL itself
=============================

The committed files were copied to a scratch folder with ``git ls-files``
and ``tar``, with this commit's ``tests/cmd`` and ``tests/survivors/mutants.py``,
and line 157 of ``rtl/top/bfe_apb_regs.v`` was changed there by ``sed`` to
``cmd_pending <= (cmd_pending | {2{~cmd_taken}}) | apb_pwdata[1:0];``.

``./tests/cmd/run.sh``, exit status 1::

    CMD CHECK FAIL: a copy could not be made
    mutants.py: cmd_or: 'cmd_pending <= (cmd_pending & {2{~cmd_taken}}) | apb_pwdata[1:0];' found 0 times in rtl/top/bfe_apb_regs.v

The same, with the script's list of copies emptied and the copy step
replaced by ``true`` in the scratch folder only, exit status 1::

    == bfe_top_cmd_tb: ignored commands at the ports of bfe_top
    copy       expected     result                                   verdict
    rtl        CMD PASS     CMD FAIL:                                FAIL
    run time 28 s
    CMD CHECK FAIL: 1 failed
