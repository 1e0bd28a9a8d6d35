Revision 4 release run
======================

``make signoff`` ran in a clean clone of commit ``dd9a628`` with an empty
home folder, from 05:22:35 to 05:59:00 (36 min 25 s), and ended with exit
status 0. The run built revision 4's tree, synthesis, layout and spare
stage, then ran the sign-off command on seven cores beside the own checks
and the hand-off views on five, and trial timing last. The commits after
``dd9a628`` change only documents and records.

.. list-table::
   :header-rows: 1

   * - Database
     - DEF MD5
     - Same as
   * - revision 4 routed, ``build/rev4/pnr/final.def``
     - ``4d930d4e3497d0f5006b35f697f49229``
     - run 62
   * - revision 4 with spares, ``build/rev4/spares/pnr/final.def``
     - ``4c65f0c8d74b5b12c88331003ed2a40f``
     - run 62

The three parts ended::

    rev4-release-signoff: passed
    rev4-release-checks: passed
    rev4-release-trial: passed

and the sign-off command's verdict was::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN centaurus_te_rev4 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in a clone outside the project's own folder;
``signoff run signoff/centaurus_te_rev4.toml --only lock`` in the project's
folder passed. Every own check passed (scan shift, four-state reset, idle
power 3.4%, Vt mix, retire to FIFO write in 5 to 6 cycles over 48,077
groups, floorplan and spare check, clock report), and so did the hand-off
check, the read-back, the equivalence of the hand-off netlist, the
hand-off scan shift, the trial top and trial timing within 2.0 ps.

The cores were shared with a run of ``.ci/run`` in another clean clone for
its first 10 minutes, so the time is an upper bound. ``.ci/run`` passed in
4 min 49 s with an empty home folder.
