Release 1.0
===========

Release 1.0 is run 11's routed database. It was rebuilt from a clean clone
of commit ``7a6a7e5`` with an empty home folder and a copy of the sign-off
lock beside the clone, by ``make signoff``, which took 27 min 57 s. The
rebuilt ``final.def`` equals run 11's (MD5 ``8e9051ba097756295908c43355c5b38a``),
and so does its clock report.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 1053 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  drc          3 of 3 items passed, 992 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=18738 ... cell_area_um2=5014.9 ... power_mw=68.025 period_ns=1
            setup_slack_ns=0.05732 hold_slack_ns=0.006465 ... exceptions=12 excepted_endpoints=80
   SIGNOFF PASS centaurus_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` of run 11.

Own checks, hand-off and trial top
----------------------------------

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.535 mW against 16.232 mW of standard cells, 3.3% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan
   PASS retire to FIFO write: 37384 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8); 11635 groups with a spill, worst 7
   hand-off check: 14 passed, 827 ports
   SS setup_slack_ps 57.3   SS hold_slack_ps 14.9   SS shift_hold_slack_ps 15.5
   TT setup_slack_ps 274.1  TT hold_slack_ps 12.7   TT shift_hold_slack_ps 12.8
   FF setup_slack_ps 314.4  FF hold_slack_ps 6.5    FF shift_hold_slack_ps 6.5
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles, every flop read 8 times
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction, 0 DRC markers

The read-back lines are ``make handoff-readback``, the verdict is ``make
handoff-equiv`` and the second scan shift is ``make handoff-scan``, all on the
hand-off views.

``make trial-timing``, run after it in the same clone (2 min 26 s), failed
as in run 11, on ``axi_arvalid`` alone:

.. code-block:: text

   trial timing: 4 differences over 2.0 ps or untimed, such as:
     SS axi_arvalid max: model 280.7 ps, flat 293.6 ps
     SS axi_arvalid min: model 336.3 ps, flat 340.9 ps
     TT axi_arvalid max: model 478.6 ps, flat 487.9 ps
     FF axi_arvalid max: model 586.3 ps, flat 593.8 ps

CI
--

``.ci/run`` passed in a clean clone with an empty home folder on commit
``fe11930`` in 6 min 8 s, and on commit ``b14105e``, which added this record,
in 6 min 32 s.

Open at release
---------------

- ``make trial-timing`` fails on ``axi_arvalid``, and the specification's
  limits count the AXI and sideband budgets from the mean ``clk_half``
  register clock. Both stand in ``signoff/pending`` with their figures.
- The other open items are listed in the README.
