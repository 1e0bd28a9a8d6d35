Release 2.0 run
===============

``make signoff`` ran in a clean clone of commit ``5062aee`` with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``
and ``TMPDIR`` set, from 20:43:30 to 23:04:26 (140 min 56 s), and ended
with exit status 0. It rebuilt release 1.3 and revision 2 to the DEFs of
runs 45 and 53, gave SIGNOFF PASS on both, and passed every own check and
every hand-off check of each. This is the release run of 2.0 that run 52
could not be, since the ECO's plan now follows no hash seed.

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

The ECO's change list gave the committed frozen table file for file
(``frozen table: 553 exceptions, 4869 added cells need none``), and its
plan the figures of run 53 (``135 changed pins, 169 new registers, 3633 new
gates, 169 new flops, 434 base nets reused (112 of them by function)``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - release 1.3: flow to GDS, sign-off run, own checks, hand-off with
       three timing models, read-back, equivalence, scan shift, trial top
     - 20:43:30
     - 21:49:58
   * - revision 2: patch, synthesis, plan, ECO stages, GDS, frozen table
     - 21:49:58
     - 21:54:13
   * - revision 2: sign-off run, own checks, hand-off as above
     - 21:54:13
     - 23:04:26

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 972 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

No sign-off lock lay beside the clone, so the lock check printed N/A in both
runs. The figures lines equal runs 45 and 53 (setup +79.6 and +20.0 ps,
hold +4.8 and +4.7 ps, cell area 5,040.3 and 5,517.8 um2, power 68.179 and
68.604 mW), and the record check held both to ``runs/signoff.csv``.

Own and hand-off checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Revision 2
   * - clock report, skew core / half / quarter
     - 21.2 / 39.3 / 4.7 ps
     - 32.5 / 38.7 / 4.2 ps
   * - scan shift
     - 16 chains, 7,632 flops
     - 16 chains, 7,801 flops
   * - four-state reset
     - pass
     - pass
   * - idle power
     - 0.539 of 16.386 mW
     - 0.585 of 16.779 mW
   * - Vt mix
     - 0% SLVT
     - 0% SLVT
   * - floorplan and scan
     - pass, chains of 477
     - pass, chains of 487 to 488
   * - retire to FIFO write
     - 5 to 6 cycles, 37,384 groups
     - 5 to 6 cycles, 40,813 groups
   * - hand-off check, read-back, equivalence, hand-off scan
     - pass, 827 ports, ``EQUIVALENT``
     - pass, 827 ports, ``EQUIVALENT``
   * - trial top
     - 0 DRC markers
     - 0 DRC markers, 827 pins and 12 straps connected

After ``make signoff`` the same clone ran the analyses that it does not
include, one at a time: ``make trial-timing`` (163 s, worst gap 1.2 ps),
``make readback-ports`` (93 s, within 0.001 ps), ``make eco-trial-timing``
(146 s, worst gap 2.0 ps on the ``clk_half_out`` input setup at SS, at the
tolerance as in run 53), ``make eco-readback-ports`` (103 s, within
0.001 ps) and ``make eco-write-back-path`` (77 s). The write-back paths are
run 53's:

.. code-block:: text

   PATH SS value_to_slice setup 100.7 u_regs/lost_subtrahend[2]$_DFFE_PP_/QN -> u_slice0/u_asm/lost_base[32]$_DFFE_PP_/D
   PATH SS difference_to_count setup 83.0 u_slice3/u_asm/lost_base[1]$_DFFE_PP_/QN -> u_slice3/u_asm/lost_count[6]$_SDFFE_PP0P_/D
   PATH FF value_to_slice hold 98.3 u_regs/lost_subtrahend[25]$_DFFE_PP_/QN -> u_slice3/u_asm/lost_base[25]$_DFFE_PP_/D
   PATH FF difference_to_count hold 30.2 u_slice0/u_asm/lost_base[10]$_DFFE_PP_/QN -> u_slice1/u_asm/lost_count[1]$_SDFFE_PP0P_/SI

``.ci/run`` passed in a second clean clone of the same commit with an empty
home folder in 6 min 34 s.

Not run
-------

- The lock check, which needs the lock beside the checkout.
- The other analysis targets (``cluster-hold``, ``hold-classes``,
  ``south-ports``, ``ir-layers``, ``drc-markers`` and their ``eco-`` forms)
  were not run in the clone.
