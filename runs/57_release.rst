Release 2.1 run
===============

``make signoff`` ran in a clean clone of commit ``4df23a2`` with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``
and ``TMPDIR`` set, from 01:49:27 to 03:30:16 (100 min 49 s), and ended
with exit status 0. It rebuilt the three layouts to the DEFs of runs 45, 53
and 56, gave SIGNOFF PASS on all three configurations and passed every own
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

Both frozen tables came out the same as the committed ones.

Timeline
--------

The three layouts are built one after the other, and the three parts then
run side by side, each in a make of its own that runs its steps one at a
time, with five cores for each sign-off run.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - layouts: release 1.3 to GDS, revision 2's ECO stages, the spare stage,
       both frozen tables
     - 01:49:27
     - 01:57:53
   * - release 1.3: sign-off run, own checks, hand-off with three timing
       models, read-back, equivalence, scan shift, trial top
     - 01:57:53
     - 03:12:15
   * - revision 2: the same
     - 01:57:53
     - 03:27:19
   * - release 2.1: the same and trial timing
     - 01:57:53
     - 03:30:16

Run 54 took 140 min 56 s for two configurations one after the other. The
side-by-side parts spend most of their time in the timing models, about
15 min a corner each while the three run together, and the sign-off runs
of revision 2 and release 2.1 took 28 min each (DRC and mutants last).

Sign-off
--------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 227 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 253 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

No sign-off lock lay beside the clone, so the lock check printed N/A in the
three runs. The record check held each run to ``runs/signoff.csv``.

Own and hand-off checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Revision 2
     - Release 2.1
   * - clock report
     - pass
     - pass
     - pass
   * - scan shift
     - 16 chains, 7,632 flops
     - 16 chains, 7,801 flops
     - 16 chains, 7,801 flops, 86 spare flops left out
   * - four-state reset
     - pass
     - pass
     - pass
   * - idle power
     - 0.539 of 16.386 mW
     - 0.585 of 16.779 mW
     - 0.586 of 16.780 mW
   * - floorplan and scan
     - pass
     - pass
     - pass, with the spares: worst reach 19.37 um
   * - retire to FIFO write
     - 5 to 6 cycles, 37,384 groups
     - 5 to 6 cycles, 40,813 groups
     - 5 to 6 cycles, 40,813 groups
   * - hand-off check, read-back, equivalence, hand-off scan
     - pass, 827 ports, ``EQUIVALENT``
     - pass, 827 ports, ``EQUIVALENT``
     - pass, 827 ports, ``EQUIVALENT``
   * - trial top
     - 0 DRC markers
     - 0 DRC markers
     - 0 DRC markers
   * - trial timing
     - not run
     - not run
     - within 2.0 ps

Before the run, ``.ci/run`` passed in clean clones with an empty home
folder in 6 min 27 s (commit ``9fb7255``) and 7 min 32 s (commit
``2dceed9``).

Not run
-------

- The lock check, which needs the lock beside the checkout.
- Trial timing of release 1.3 and revision 2, ``readback-ports`` and the
  other analysis targets were not run in the clone. ``make
  spares-readback-ports`` ran in the project's build folder on the same
  database (record 55).
