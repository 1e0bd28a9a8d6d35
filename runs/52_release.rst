Release 2.0 run
===============

``make signoff`` ran in a clean clone of commit ``7d932b7`` with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, from 17:59:51 to 19:22:40 (82 min 49 s). It rebuilt
release 1.3 and signed it off, and then stopped in the ECO of revision 2,
whose DEF came out different from run 51's.

Release 1.3
-----------

The rebuilt ``build/pnr/final.def`` equals run 45's (MD5
``95709e7e892590d4077c830489100e5e``), 2 min 40 s after the start. The
sign-off run of ``signoff/centaurus_te.toml``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No sign-off lock lay beside the clone, so the lock check printed N/A there.
Every own check passed as in run 46 (clock report, scan shift through 16
chains of 477, four-state reset, idle power 0.539 of 16.386 mW, Vt mix,
floorplan and scan, retire to FIFO write 5 to 6 cycles over 37,384 groups),
and so did the hand-off: 14 checks on 827 ports, the read-back at every
corner (setup +79.6 ps and hold +19.3, +10.2 and +4.8 ps at SS, TT and FF),
``EQUIVALENT`` for the hand-off netlist, the hand-off scan shift and the
trial top with 0 DRC markers. The release 1.3 part took 78 minutes, most of
it in the sign-off run and the three timing models.

Revision 2
----------

The ECO stages ran from 19:17:50 to 19:22:06, and their DEF has MD5
``a7690889912edc8f79a31796e22026c9``, not run 51's
``62be99e724c161b3d51dccffdd31aeda``. Its change list holds 4,854 added
cells against run 51's 4,948, so ``make eco-frozen-table`` stopped the run
on the committed frozen table:

.. code-block:: text

   frozen table: 553 exceptions, 4854 added cells need none
   signoff/centaurus_te_eco_frozen.toml differs from the ECO's change list (build/eco/pnr/frozen.toml)
   make: *** [eco/eco.mk:147: eco-frozen-table] Error 1

The plans differ too (``plan.tsv`` MD5 ``b04a508b...`` against
``353527cb...``). The first placement of new gates in
``flow/eco_netlist.py`` walked a Python set, whose order follows the
interpreter's hash seed, which differs from run to run. The order moved
the first estimate of a new cell's place, and with it the clock leaf that a
new flop hangs on. Two plans of the old script from the same inputs differ,
and two of the fixed one, at hash seeds 1 and 2, are the same file. Commit
``1f2ef75`` walks the gates in name order and pins the seed as well. Run 53
is the ECO of the fixed script, built twice in two build folders (record
48).

Not run in the clone
--------------------

The sign-off run of revision 2, its own checks and its hand-off never ran in
the clone, and no second clean clone was started: at about 80 minutes for
``make signoff`` it would not have ended within the session. Run 53's
figures come from the project's own build folder and a second folder.
