Release 1.3
===========

Release 1.3 is run 45's routed database (commit ``69e54b4``). It was
rebuilt from a clean clone of commit ``35a3963``, which adds run 45's
``runs/signoff.csv``, its records and two edits to comments in the flow and
the constraints, with an empty home folder by ``make signoff``, which took
66 min 18 s: 3 min 26 s to the clock report, 14 min in the sign-off
command and about 38 minutes in the three timing models, one after another,
by the files' times. The rebuilt ``final.def`` equals run 45's (MD5
``95709e7e892590d4077c830489100e5e``), and its clock report gives record
36's figures for run 45 (below). No
sign-off lock lay beside the clone, so the lock check printed N/A there. It
passed in run 45's recording run in the project's own checkout.

Clock report
------------

The clock report of ``make signoff`` in the clone, at SS from the ``clk_core``
pin, in ps:

.. code-block:: text

   domain       registers macro pins  earliest    latest    skew   limit  verdict
   clk_core          5924         16     284.1     305.2    21.2     350  pass
   clk_half          1536         16     331.1     370.4    39.3     420  pass
   clk_quarter        170          0     332.0     336.7     4.7     420  pass

   launch       capture       pairs worst skew
   clk_core     clk_half        953       58.9
   clk_core     clk_quarter     135       39.2
   clk_half     clk_core       3956       61.6
   clk_quarter  clk_core        732       48.6

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 765 s
   PASS  clocks       16 of 16 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=18738 ... cell_area_um2=5040.3 ... power_mw=68.179 period_ns=1
            setup_slack_ns=0.079558 hold_slack_ns=0.004809 ...
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` of run 45.

Own checks, hand-off and trial top
----------------------------------

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.539 mW against 16.386 mW of standard cells, 3.3% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan
   PASS retire to FIFO write: 37384 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8); 11635 groups with a spill, worst 7
   hand-off check: 14 passed, 827 ports
   SS setup_slack_ps 79.6   SS hold_slack_ps 19.3   SS shift_hold_slack_ps 19.3
   TT setup_slack_ps 255.0  TT hold_slack_ps 10.2   TT shift_hold_slack_ps 10.3
   FF setup_slack_ps 306.1  FF hold_slack_ps 4.8    FF shift_hold_slack_ps 4.8
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles, every flop read 8 times
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction, 0 DRC markers

The read-back lines are ``make handoff-readback``, the verdict is ``make
handoff-equiv`` and the second scan shift is ``make handoff-scan``, all on the
hand-off views. ``make trial-timing`` and ``make readback-ports`` ran after it
in the same clone, in 2 min 38 s:

.. code-block:: text

   SS  clk_half_out inputs, hold          109      267.9      267.5      1.1          -
   SS  clk_half_out inputs, setup         109      209.7      210.3      1.2          -
   FF  clk_quarter_out outputs, hold      132       46.2       46.2      0.0       46.2
   FF  clk_quarter_out outputs, setup     132     2153.4     2153.4      0.0     2153.4
   trial timing: model and flat agree within 2.0 ps at every port and corner
   PASS SS: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane0[27], tolerance 1.0 ps)
   PASS TT: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane1[12], tolerance 1.0 ps)
   PASS FF: 1581 port endpoints, read-back within 0.001 ps of sign-off (worst max at phy_lane2[5], tolerance 1.0 ps)

The two ``clk_half_out`` input rows at SS are the widest of the 36 rows at the
three corners: every model figure lies within 1.2 ps of flat timing.

CI
--

``.ci/run`` passed in a clean clone with an empty home folder on commit
``35a3963`` in 5 min 57 s and on commit ``1badd85`` in 6 min 14 s; later
commits change only this record.

Open at release
---------------

- The open items are listed in the README. ``signoff/pending`` is empty.
- Idle power and ``clk_half`` skew meet run 11's figures by 0.007 points and
  0.9 ps, hold at FF is +4.8 ps and the retire inputs keep 11.7 ps of hold at
  FF (record 36).
