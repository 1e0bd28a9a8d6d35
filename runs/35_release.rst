Release 1.2
===========

Release 1.2 is run 28's routed database. It was rebuilt from a clean clone
of commit ``4047fd8`` with an empty home folder by ``make signoff``, which
took 67 min 33 s, about 35 minutes of it in the three timing models one
after another. The rebuilt ``final.def`` equals run 28's (MD5
``b22b69a09206e708eb18db7effcc53aa``), and so does its clock report. No
sign-off lock lay beside the clone, so the lock check printed N/A there. It
passed in run 28's recording run in the project's own checkout.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 1224 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=18738 ... cell_area_um2=5027.9 ... power_mw=68.161 period_ns=1
            setup_slack_ns=0.076356 hold_slack_ns=0.006341 ...
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` of run 28.

Own checks, hand-off and trial top
----------------------------------

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.571 mW against 16.367 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan
   PASS retire to FIFO write: 37384 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8); 11635 groups with a spill, worst 7
   hand-off check: 14 passed, 827 ports
   SS setup_slack_ps 76.4   SS hold_slack_ps 16.4   SS shift_hold_slack_ps 17.1
   TT setup_slack_ps 267.5  TT hold_slack_ps 12.1   TT shift_hold_slack_ps 12.1
   FF setup_slack_ps 315.2  FF hold_slack_ps 6.3    FF shift_hold_slack_ps 6.3
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles, every flop read 8 times
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction, 0 DRC markers

The read-back lines are ``make handoff-readback``, the verdict is ``make
handoff-equiv`` and the second scan shift is ``make handoff-scan``, all on the
hand-off views. ``make trial-timing`` and ``make readback-ports`` ran after it
in the same clone, in 4 min 37 s:

.. code-block:: text

   FF  clk_quarter_out outputs, hold      132       46.7       46.7      0.0       46.7
   FF  clk_quarter_out outputs, setup     132     2155.9     2155.9      0.0     2155.9
   trial timing: model and flat agree within 2.0 ps at every port and corner
   PASS SS: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_valid[3], tolerance 1.0 ps)
   PASS TT: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane3[1], tolerance 1.0 ps)
   PASS FF: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane1[31], tolerance 1.0 ps)

CI
--

``.ci/run`` passed in a clean clone with an empty home folder on commit
``bbcd084`` in 6 min 16 s and on commit ``5b68608`` in 6 min 39 s; later
commits change only this record and the closing documents.

Open at release
---------------

- The open items are listed in the README. ``signoff/pending`` holds three
  rows of the project's own: ``clk_core`` skew, ``clk_half`` skew and idle
  power stay beyond run 11's figures (record 26).
