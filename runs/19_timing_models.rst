Timing models from sign-off's timer
===================================

``make trial-timing`` failed on run 11 on ``axi_arvalid`` alone, whose model
read 12.9, 9.3 and 7.5 ps under flat timing in setup at SS, TT and FF and
4.6 ps under it in hold at SS. We traced the difference to one cell, moved
the model writing from the router to OpenROAD, and ran the hand-off targets
again on run 11's routed database (commit ``210e400``) under the constraints
of commit ``a5cd152``, which relate the AXI and sideband budgets to
``clk_half_out`` at its pin.

Cause
-----

The worst setup path of ``axi_arvalid`` at SS, with the budget set to 0, was
read in the router's timer on the routed database and in OpenSTA on the
hand-off netlist, both with the hand-off SPEF and the model's constraints.
Every stage agrees within 0.5 ps but one, an ``OA332x1_ASAP7_75t_L`` whose
inputs ``A1``, ``B1`` and ``C1`` are all driven by one net:

.. code-block:: text

   router    1    0.715   21.302   60.114  798.760 ^ _30215_/Y (OA332x1_ASAP7_75t_L)
   OpenSTA   1    0.715   19.659   48.665  787.602 ^ _30215_/Y (OA332x1_ASAP7_75t_L)
   slack     router 1351.202   OpenSTA 1363.290

Input slew (71.2 ps), load (0.715 fF), the Pi model and the table value
(46.35 ps before the 1.05 derate) are the same in both. The router's timer
takes inputs of one cell that carry one signal as switching together and
adds 10.9 ps of delay and 1.6 ps of slew to the arc for it. OpenSTA, which
sign-off runs, does not. The cause is therefore the delay calculation, not
the slew, load or parasitics. With that behaviour of the router turned off
the same path read 48.671 ps and a slack of 1363.160 ps, and its worst hold
path 340.012 against OpenSTA's 340.005 ps. The router's own lines are kept
with the tool notes.

Under the new constraints the old model script also lost the AXI and
sideband input figures. It added a zero budget on the forwarded clock beside
the block's own 1000 ps one, and an added delay on the same clock edge merges
with the old one and keeps the larger, so every input setup read about
1000 ps short (327 of the 328 failures in the table below).

Fix
---

Commit ``87f2e10`` writes each model with OpenROAD from the hand-off netlist
and the corner's SPEF, the views that equal sign-off's. The first attempt on
run 10 crashed, because a path search frees the paths of the search before
it. The session now reads every figure of a path before the next search,
reads the related ports' slack at the port once each port's worst path has
been checked against its clock, and replaces a budget on the forwarded
clock instead of adding one. Two more habits of the timer showed in trial
runs and are worked round:

- After a new ``set_load`` the parasitics stay reduced for the old load. An
  output at 80 fF read -14.2 ps of slack without reading the SPEF again and
  -41.2 ps with it, so the SPEF is read again after each load.
- A new input slew on ``clk_core`` does not reach the clock arrivals. The
  forwarded clock tables first came out flat over the slew, and the trial
  top's forwarded arrivals 3.2 to 5.3 ps early, so the delays are computed
  afresh after each slew.

OpenROAD's writer gives the ports timed on a forwarded clock no arc, and the
forwarded pins an arc from themselves without ``clock : true``. The hand-off
check failed on all three models for that (``no clock output``). The model
script now replaces every arc of these pins with its own, marks the
forwarded pins as clocks and takes the edge of each bound input from its
path. The trial's flat session lost the false paths that cut the old mean
``clk_half`` budgets (commit ``f189b63``). The step left ``tools/`` in
commit ``6ee1974``.

Results
-------

.. code-block:: text

   SS  clk_half_out inputs, setup         109      281.9      281.9      1.3          -
   SS  clk_half_out inputs, hold          109      299.1      298.7      0.8          -
   TT  clk_half_out inputs, setup         109      483.0      483.1      0.9          -
   FF  clk_half_out inputs, setup         109      592.9      593.0      0.6          -
   trial timing: model and flat agree within 2.0 ps at every port and corner

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, release constraints, router's models
     - Run 11, ``a5cd152``, router's models
     - Run 11, ``a5cd152``, OpenROAD's models
   * - ``axi_arvalid`` setup, model / flat, SS
     - 280.7 / 293.6 ps
     - about 1000 ps apart
     - 293.0 / 293.6 ps
   * - ``axi_arvalid`` setup, model / flat, TT
     - 478.6 / 487.9 ps
     - about 1000 ps apart
     - 487.4 / 487.9 ps
   * - ``axi_arvalid`` setup, model / flat, FF
     - 586.3 / 593.8 ps
     - about 1000 ps apart
     - 593.5 / 593.8 ps
   * - ``axi_arvalid`` hold, model / flat, SS
     - 336.3 / 340.9 ps
     - 4.6 ps apart
     - 341.3 / 340.9 ps
   * - figures within 2 ps, SS / TT / FF
     - 604 / 605 / 605 of 606
     - 496 / 497 / 497 of 606
     - 606 / 606 / 606 of 606
   * - largest difference, SS / TT / FF
     - 12.9 / 9.3 / 7.5 ps
     - 1012.9 / 1009.3 / 1007.5 ps
     - 1.3 / 0.9 / 0.8 ps

The hand-off check passes its 14 checks on 827 ports, and the read-back
equals the sign-off slack run under the same constraints (setup +57.3,
+274.1 and +314.4 ps, hold +14.9, +12.7 and +6.5 ps at SS, TT and FF).
The read-back's slack at the 1,581 endpoints whose worst sign-off path starts
or ends at a port differs from sign-off's by at most 0.41 ps at SS, 0.24 ps at
TT and 0.35 ps at FF, all on the retire buses, whose reference pin the mode
SDC holds as resolved at SS. One func SDC therefore serves every corner.

Not checked
-----------

- The retire bus arcs are the writer's and are not compared with flat
  timing, and the models carry no minimum period for ``clk_core``.
- The models were read only by OpenSTA at the trial top, at the sign-off
  driver and load. The tables at other slews and loads were not compared.
- A model now takes about 12 minutes a corner on four threads, against 30 s
  in the router.
- The check of each port's slack against its worst path, and the reading of
  the SPEF after a load, were not seen to fail on a bad input. The model
  script's new checks failed on a figure file whose capture edge changes with
  the slew and on a writer's model with an arc from ``scan_clk``.
- The port slack comparison with sign-off was made once by hand on run 11
  and is not part of ``make handoff-readback``.
