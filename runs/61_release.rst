Release 3.1 run
===============

``make signoff`` ran in a clean clone of commit ``349175b`` with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``
and ``TMPDIR`` set, from 17:41:59 to 18:43:34 (61 min 35 s), and ended with
exit status 0. Commit ``349175b`` holds the new bench, both remade bench
patches with their sums and the known-fault target; the commits after it add
the mutant proofs, documents and records. The run rebuilt the four layouts to
the DEFs of runs 45, 53, 56 and 58, gave SIGNOFF PASS on all four
configurations on the new bench and passed every own check and every
hand-off check of each.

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

Make applied the revision patches with no fuzz after checking their sums,
``make def-checksums`` printed ``OK`` for the first three DEFs, and the
layout MD5s were the same after the parts.

Timeline
--------

The layouts were built from 17:41:59 to 17:49:15, and the four parts then
ran side by side at 3, 4, 4 and 4 cores, as in release 3.0, because the
bench grew by 14% only (DR-22).

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Sign-off run ended
     - Part ended
     - Gate-level simulation
     - Mutants
   * - release 1.3
     - 3
     - 18:12:17
     - 18:37:49
     - 1,175 s
     - 1,381 s
   * - revision 2
     - 4
     - 18:09:00
     - 18:40:09
     - 1,083 s
     - 1,184 s
   * - release 2.1
     - 4
     - 18:08:50
     - 18:41:56
     - 1,047 s
     - 1,174 s
   * - release 3.0
     - 4
     - 18:09:14
     - 18:43:31
     - 1,072 s
     - 1,191 s

The gate-level and mutant checks ran alongside the other checks of each
run, so their times are the command's own wall times under load. Run 59
took 62 min 35 s for the same four parts on release 3.0's bench. During
this run our own formal checks of the mutant proofs also used up to four
cores for about 15 minutes in all, so the two times are not a strict
comparison. The run stays well inside its 2 h 30 min.

``.ci/run`` passed in a clean clone of ``a614ab6`` with an empty home folder
in 327 s, after the release run.

Sign-off
--------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS centaurus_te_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS centaurus_te_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 932 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1191 s
   SIGNOFF PASS centaurus_te_rev3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every configuration's figures line gave the window figures 429, 1433, 210
and 2210 ns, 4 GB/s and the power of release 3.0 (68.179, 68.604, 68.605 and
68.605 mW), and the record check held each run to ``runs/signoff.csv``
(DR-21). The bench passed 16 of 16 items and the gate-level simulation 24 of
24 on every configuration, so the new checks pass on the RTL and on both
netlists of each release. No sign-off lock lay beside the clone, so the lock
check printed N/A.

Own and hand-off checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Revision 2
     - Release 2.1
     - Release 3.0
   * - scan shift
     - 16 chains, 7,632 flops
     - 16 chains, 7,801 flops
     - 16 chains, 7,801 flops, 86 spare flops left out
     - the same as release 2.1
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
   * - retire to FIFO write, on the new bench (DR-25)
     - 5 to 6 cycles, 39,233 groups; 12,204 spilled, worst 7
     - 5 to 6 cycles, 45,412 groups; 16,006 spilled, worst 7
     - the same as revision 2
     - 5 to 6 cycles, 45,401 groups; 16,018 spilled, worst 7
   * - hand-off check and equivalence
     - 14 passed, 827 ports, ``EQUIVALENT``
     - the same
     - the same
     - the same
   * - trial top
     - 827 pins and 12 straps connected, 0 unreached
     - the same
     - the same
     - the same
   * - trial timing
     - not run
     - not run
     - within 2.0 ps
     - within 2.0 ps
   * - metal masks against release 2.1
     - -
     - -
     - -
     - every base layer the same, 10 metal masks differ

The floorplan, scan chain, four-state reset and clock checks passed on every
part as in run 59.

Not run
-------

``make mutant-proofs`` and ``make known-faults`` are not part of ``make
signoff``. They were run in the working tree on ``a614ab6``: 34 of 34 proof
outcomes as expected, and the known fault reported as a miss on releases 1.3
and 3.0.
