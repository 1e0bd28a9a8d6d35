Release 1.1
===========

Release 1.1 is run 24's routed database. It was rebuilt from a clean clone
of commit ``b4c625a`` with an empty home folder by ``make signoff``, which
took 73 min 34 s, about 36 minutes of it in the three timing models one after
another. The rebuilt ``final.def`` equals run 24's (MD5
``ae0b984b106d080601f67fd211ef5d62``), and so does its clock report. No sign-off
lock lay beside the clone, so the lock check printed N/A there. It passed in
run 24's recording run in the project's own checkout.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  clocks       16 of 16 items passed, 1330 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=18738 ... cell_area_um2=5027.4 ... power_mw=68.16 period_ns=1
            setup_slack_ns=0.084312 hold_slack_ns=0.008268 ... exceptions=12 excepted_endpoints=80
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` of run 24.

Own checks, hand-off and trial top
----------------------------------

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.575 mW against 16.365 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan
   PASS retire to FIFO write: 37384 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8); 11635 groups with a spill, worst 7
   hand-off check: 14 passed, 827 ports
   SS setup_slack_ps 84.3   SS hold_slack_ps 13.3   SS shift_hold_slack_ps 13.9
   TT setup_slack_ps 278.3  TT hold_slack_ps 12.2   TT shift_hold_slack_ps 12.4
   FF setup_slack_ps 317.5  FF hold_slack_ps 8.3    FF shift_hold_slack_ps 8.3
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles, every flop read 8 times
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction, 0 DRC markers

The read-back lines are ``make handoff-readback``, the verdict is ``make
handoff-equiv`` and the second scan shift is ``make handoff-scan``, all on the
hand-off views. ``make trial-timing`` ran after it in the same clone
(2 min 43 s). ``make readback-ports`` came in a later commit, which changes no
input of the database or the views, and ran after the clone was brought up
to commit ``e679455``:

.. code-block:: text

   FF  clk_quarter_out outputs, hold      132       47.4       47.4      0.0       47.4
   FF  clk_quarter_out outputs, setup     132     2159.0     2159.0      0.0     2159.0
   trial timing: model and flat agree within 2.0 ps at every port and corner
   PASS SS: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane0[31], tolerance 1.0 ps)
   PASS TT: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane2[28], tolerance 1.0 ps)
   PASS FF: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane2[18], tolerance 1.0 ps)

CI
--

``.ci/run`` passed in a clean clone with an empty home folder on commit
``0bd9e6a`` in 6 min 33 s and on commit ``e679455`` in 6 min 51 s.

Open at release
---------------

- The open items are listed in the README. ``signoff/pending`` is empty.
