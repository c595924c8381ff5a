.. probes_s18/README.rst : the top's worst setup path on K1, read at SS and FF

=========================================
The top's worst setup path on K1
=========================================

The top's record run on K1 (``runs/signoff/bfe_top_K1_record_s18.txt``)
gave a setup slack of +8.1 ps at SS, against +84.7 ps on J2. This probe
reads the path again on the files that that sign-off run wrote (its
Liberty list, ``final.odb``, the SPEF of the corner and the func SDC), at
SS and at FF, each corner in a session of its own, with its hold side and
the other endpoints through the two hold cells on it.

Command, for CORNER in SS and FF::

    RUN=<k1 build>/signoff/k1_record CORNER=SS ROOT=<k1 clone> \
        openroad -no_splash -threads 1 -exit rpt_ready_path.tcl

The outputs are ``rpt_ready_SS.txt`` and ``rpt_ready_FF.txt``, with
OpenSTA's STA-1212 Liberty warnings taken out. The script judges nothing.

1 What the reports show
=======================

- The worst setup endpoint is ``u_report.read_slot[1]``, from the input
  port ``rpt_ready``. The port's budget counts from the reference
  register's clock arrival (774.98 ps at SS), while the capture register
  is clocked at 668.29 ps: 106.7 ps of the 1 ns go to that skew.
- Two hold cells lie on the path, ``hold5784`` (92.6 ps at SS) and
  ``hold5900`` (83.8 ps at SS), 176.4 ps together.
- At FF, the worst hold through ``hold5900`` is +49.7 ps (at
  ``u_report.count[1]``), and ``hold5900`` gives 36.1 ps of delay there.
  Through ``hold5784`` the worst FF hold is +33.6 ps (at
  ``u_report.done``), with 41.4 ps from the cell. At SS, hold through
  either cell is +90.5 ps or more.
- So ``hold5900`` is not needed by sign-off's hold at any corner, by these
  figures: without it, the FF hold of its four endpoints would still be
  about +13 ps, and the SS setup of ``read_slot`` would gain its 83.8 ps
  less the change of the following gate's input slew. ``hold5784`` is
  needed.

2 What was not done
===================

- J2's databases are not on this machine, so the same path was not read
  on J2, and the 77 ps difference between the two builds is traced here
  only as far as K1's own path: a 106.7 ps skew between the reference
  register and the capture register, and one hold cell that sign-off does
  not need. Why the flow's hold recovery kept ``hold5900`` was not
  traced: the flow reads hold against its own SDC, in which ``scan_en`` is
  free, at each stage's estimates.
- No cell was removed. The layout stays that of K1, which passes slack
  with +8.1 ps, and issue 27 asks for no other change to it.
