Release 3.0 run
===============

``make signoff`` ran in a clean clone of commit ``c9a9347`` with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``
and ``TMPDIR`` set, from 09:15:51 to 10:18:26 (62 min 35 s), and ended
with exit status 0. It rebuilt the four layouts, held the first three to
the committed MD5s of runs 45, 53 and 56 and the fourth came out as run
58's. It gave SIGNOFF PASS on all four configurations and passed every own
check and every hand-off check of each.

.. list-table::
   :header-rows: 1

   * - Database
     - DEF MD5
     - Same as
   * - release 1.3, ``build/pnr/final.def``
     - ``95709e7e892590d4077c830489100e5e``
     - run 45
   * - revision 2, ``build/eco/pnr/final.def``
     - ``ab4a50203cfa46c3b77877b088b9bc33``
     - run 53
   * - release 2.1, ``build/spares/pnr/final.def``
     - ``a48e60a3266ae18c4f5a93a7e82324ae``
     - run 56
   * - release 3.0, ``build/rev3/pnr/final.def``
     - ``9c20cac72b5807f568c125987bc0fb75``
     - run 58

``make def-checksums`` printed ``OK`` for the first three against
``signoff/frozen_defs.md5`` before the parts started, and the layout MD5s
taken then were the same after the parts (``md5sum --check``), so no part
changed a layout. The two frozen tables came out the same as the committed
ones.

Timeline
--------

The four layouts are built one after the other, and the four parts then run
side by side, each in a make of its own that runs its steps one at a time,
with 3, 4, 4 and 4 cores (DR-20): 15 threads on the 15 cores.

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - From
     - Sign-off run ended
     - Part ended
   * - layouts: release 1.3 to GDS, revision 2's ECO stages, the spare
       stage, revision 3's tree, synthesis and metal stage, the three frozen
       tables
     - 1
     - 09:15:51
     - -
     - 09:23:41
   * - release 1.3: sign-off run, own checks, hand-off with three timing
       models, read-back, equivalence, scan shift, trial top
     - 3
     - 09:23:41
     - 09:46:04
     - 10:14:21
   * - revision 2: the same
     - 4
     - 09:23:41
     - 09:42:07
     - 10:14:56
   * - release 2.1: the same and trial timing
     - 4
     - 09:23:41
     - 09:42:21
     - 10:16:53
   * - release 3.0: the same, trial timing and the metal mask list
     - 4
     - 09:23:41
     - 09:43:13
     - 10:18:24

The release run has 2 h 30 min (DR-20); this one took 62 min 35 s. Run 57
took 100 min 49 s for three parts on the machine of that session. This
session ran on a machine started afresh, with an empty build cache, and the
two times come from different hosts, so the difference is not a measure of
the change to ``make signoff``. An earlier start of this run on the previous
host, from a clean clone of ``a7e7b92`` (the commits up to ``c9a9347``
change only documents and records), was cut off by that machine's shutdown.
It was last looked at after 92 min, with release 1.3 passed and the other
three parts in their hand-off steps; its build folder was lost with the
machine, and none of its figures are used here.

``.ci/run`` ran in another clean clone of ``c9a9347`` with an empty home
folder during the first five minutes of the layouts, and passed in 293 s.
It shared the cores with the layouts for that time.

Sign-off
--------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 152 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 166 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  frozen       14 of 14 items passed, 171 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_rev3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures line of release 3.0 reads ``setup_slack_ns=0.020007
hold_slack_ns=0.004663 cell_area_um2=5596.1 wire_length_um=3.7823e+05
power_mw=68.605``, run 58's. No sign-off lock lay beside the clone, so the
lock check printed N/A in the four runs. The record check held each run to
``runs/signoff.csv``.

Own and hand-off checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Revision 2
     - Release 2.1
     - Release 3.0
   * - clock report
     - pass (made with the layout)
     - pass
     - pass
     - pass: 32.5 / 38.8 / 4.2 ps skew, 316.9 / 371.0 / 337.4 ps
       insertion, worst pair 66.2 ps
   * - scan shift
     - 16 chains, 7,632 flops
     - 16 chains, 7,801 flops
     - 16 chains, 7,801 flops, 86 spare flops left out
     - the same as release 2.1
   * - four-state reset
     - pass
     - pass
     - pass
     - pass
   * - idle power
     - 0.539 of 16.386 mW
     - 0.585 of 16.779 mW
     - 0.586 of 16.780 mW
     - 0.586 of 16.780 mW
   * - Vt mix
     - 0.00% SLVT
     - 0.00% SLVT
     - 0.00% SLVT
     - 0.00% SLVT
   * - floorplan and scan
     - pass
     - pass
     - pass, worst reach 19.37 um
     - pass, 4 used spares on exactly the map's nets, 555 free
   * - retire to FIFO write
     - 5 to 6 cycles, 37,384 groups
     - 5 to 6 cycles, 40,813 groups
     - 5 to 6 cycles, 40,813 groups
     - 5 to 6 cycles, 40,764 groups
   * - hand-off check, read-back, equivalence, hand-off scan
     - 14 passed, 827 ports, ``EQUIVALENT``
     - 14 passed, 827 ports, ``EQUIVALENT``
     - 14 passed, 827 ports, ``EQUIVALENT``
     - 14 passed, 827 ports, ``EQUIVALENT``
   * - trial top
     - 0 DRC markers
     - 0 DRC markers
     - 0 DRC markers
     - 0 DRC markers
   * - trial timing
     - not run
     - not run
     - within 2.0 ps
     - within 2.0 ps
   * - metal masks against release 2.1
     - -
     - -
     - -
     - every base layer the same; M2 to M6 and V1 to V5 differ, M1, V6,
       M7, V7, M8, V8 and M9 the same

Release 3.0's stage checks in the layout step gave the same results as in
run 58: held wiring (244,842 components, 829 pins, 2 supply nets and 38,880
unchanged nets as in the base), markers (the base's own 5), landing (3
rewired inputs on the old vias) and layers (V6 to V9 untouched).

Not run
-------

- The lock check, which needs the lock beside the checkout.
- Trial timing of release 1.3 and revision 2, ``readback-ports``, the path
  tables of the changed nets and the other analysis targets were not run in
  the clone. ``make rev3-changed-paths`` and ``make rev3-lost-paths`` ran
  in the project's build folder on the same database (record 58).
