Hand-off timing
===============

The read-back of run 10's hand-off views gave 7.3 ps less setup than the
sign-off run at SS, and the timing models had no arcs for the forwarded
clocks. Both were worked on run 10's routed database (commit ``22e2cd3``),
and then run again on run 11's (commit ``210e400``).

Read-back against sign-off
--------------------------

The worst SS setup path is the same in the read-back and in sign-off, from
``u_slice2/u_capture/branch_valid[1]`` to
``u_slice2/u_asm/skid_headroom[4]``. Its lines in the two sessions:

.. code-block:: text

   router's parasitics     required 1243.47   arrival 1177.77   slack 65.70 (MET)
   sign-off's parasitics   required 1246.58   arrival 1173.63   slack 72.95 (MET)

We tried each suspected cause alone, with the hand-off netlist in OpenSTA at
SS:

.. list-table::
   :header-rows: 1

   * - Cause
     - Test
     - Setup / hold slack
   * - the SPEF
     - sign-off's own SS extraction in place of the hand-off SPEF
     - +72.95 / +31.83 ps, equal to sign-off
   * - reference pins resolved at SS
     - the project's constraints sourced in the session, with the hand-off
       SPEF
     - +65.70 / +34.12 ps, as with the hand-off SDC
   * - thread count
     - one and three threads
     - equal at both
   * - derates, driving cell, typical-only macro view
     - left as they were in the test with sign-off's SPEF, which alone gave
       sign-off's figures
     - not a cause
   * - libraries
     - sign-off also loads the RVT libraries and its own copy of the
       sequential library
     - no effect in the functional mode (see shift below)

The hand-off SPEF came from the router's own extractor. With the same rules
it gives the 38,618 nets 44.6 pF against 41.3 pF from OpenROAD's extractor,
which sign-off runs, with a median of 14% more on each net and 217,480
couplings against 424,471. The via resistances were the same in both.

Commit ``62923bc`` extracts the hand-off SPEF with OpenROAD from the routed
DEF, after the port nets take their port names. Its net capacitances equal
sign-off's to the last digit.

.. list-table::
   :header-rows: 1

   * - Functional slack
     - Read-back before
     - Read-back after
     - Sign-off, run 10
   * - setup SS / TT / FF
     - +65.7 / +233.3 / +287.9 ps
     - +73.0 / +236.5 / +288.4 ps
     - +73.0 / +236.5 / +288.4 ps
   * - hold SS / TT / FF
     - +34.1 / +22.1 / +13.0 ps
     - +31.8 / +21.5 / +12.9 ps
     - +31.8 / +21.5 / +12.9 ps
   * - lane hold at the pins, SS / TT / FF
     - +91.9 / +59.7 / +40.9 ps
     - +86.1 / +55.0 / +37.3 ps
     - +86.1 / +55.0 / +37.3 ps

The read-back now also times shift mode (commit ``78b0d8c``). It equals
sign-off at SS and reads +18.9 against +17.4 ps of hold at TT and +12.3
against +11.9 ps at FF. Sign-off times with a copy of the kit's sequential
library without the ``when`` conditions of the clock gate's arcs. A shift TT
session with that copy gave +17.4 ps.

Timing models
-------------

The model writer relates every arc to ``clk_core``, gives the forwarded
clock pins no arc, and warns in its log that it leaves out the exceptions
with ``-through`` or ``-to``.

Commit ``4cbf665`` measures, in the same one-corner session, the forwarded
clocks' arrival at their pins over clock slew and pin load, each lane and
AXI or sideband port against its forwarded clock at the pin, and the reset
and scan pins under their 1000 ps bound, and a script adds these arcs to the
writer's model. ``make trial-timing`` (commit ``a601aa3``) times the models
at a trial top against a flat read-back, port by port:

.. code-block:: text

   SS  clk_half_out inputs, setup         109      407.5      417.7     10.1          -
   SS  clk_half_out outputs, hold          42      -40.3      -40.3      0.1      104.5
   SS  clk_quarter_out outputs, hold      132       86.2       86.1      0.2       86.1
   SS  clk_quarter_out outputs, setup     132     1990.5     1990.6      0.1     1990.6
   trial timing: 3 differences over 2.0 ps or untimed, such as:
     SS axi_arvalid max: model 407.5 ps, flat 417.7 ps

Of 1,818 figures over the three corners, 1,815 agree within 1.3 ps. The
three others are the setup of ``axi_arvalid`` (10.1, 6.8 and 5.3 ps
pessimistic in the model), on a path whose ``OA332x1_ASAP7_75t_L`` the
router's timer gives 66.4 ps and OpenSTA 56.9 ps. Measuring the figures in
OpenSTA instead crashed the session (segmentation fault) once its delays and
false paths were added. With the SS model of commit ``1a64ad3`` in place of
the new one, the target failed at SS on 606 figures.

Against ``clk_half_out`` at the pin the AXI and sideband outputs have -40.3
ps of hold at SS, where sign-off, counting from the mean ``clk_half``
register clock, gives +104.5 ps. The integration notes give the figures and
what the cluster must do.

On run 11's database
--------------------

``make handoff``, ``make handoff-readback`` and ``make trial-timing`` ran
again on run 11's views. The read-back equals run 11's sign-off in both
modes at every corner within 0.1 ps:

.. code-block:: text

   SS setup_slack_ps 57.3        SS hold_slack_ps 14.9      SS shift_hold_slack_ps 15.5
   TT setup_slack_ps 274.1       TT hold_slack_ps 12.7      TT shift_hold_slack_ps 12.8
   FF setup_slack_ps 314.4       FF hold_slack_ps 6.5       FF shift_hold_slack_ps 6.5

The shift hold at TT and FF, which read 1.5 and 0.4 ps above sign-off on
run 10, now equals it.

.. code-block:: text

   SS  clk_half_out inputs, setup         109      280.7      281.9     12.9          -
   SS  clk_half_out outputs, hold          42      174.5      174.5      0.2      174.5
   SS  clk_quarter_out outputs, hold      132      100.6      100.6      0.1      100.6
   trial timing: 4 differences over 2.0 ps or untimed, such as:
     SS axi_arvalid max: model 280.7 ps, flat 293.6 ps
     SS axi_arvalid min: model 336.3 ps, flat 340.9 ps
     TT axi_arvalid max: model 478.6 ps, flat 487.9 ps
     FF axi_arvalid max: model 586.3 ps, flat 593.8 ps

1,814 of the 1,818 figures agree within 2 ps. ``axi_arvalid`` stays the one
port that fails, now by 12.9, 9.3 and 7.5 ps in setup and 4.6 ps in hold
at SS, for the same cell delay. The AXI and sideband outputs, which run 11
holds against ``clk_half_out`` at the pin, keep +174.5, +112.1 and +75.9 ps
of hold there, where run 10 had -40.3, -34.1 and -31.6 ps.

Not checked
-----------

- ``make trial-timing`` fails on ``axi_arvalid`` and is not part of ``make
  signoff``.
- The port slacks of the read-back at TT and FF, with the reference pins of
  the hand-off SDC resolved at SS, were not compared with sign-off's.
- The models were read only by OpenSTA at the trial top, with 10 fF loads
  and ``BUFx4_ASAP7_75t_L`` drivers. Other loads and slews rest on the
  tables' interpolation, and no other reader was tried.
- The retire bus arcs are the writer's, and were not compared.
- The difference on ``axi_arvalid`` was not worked further. Measuring the
  model's figures in OpenSTA crashed, and no other way was tried.
