Power grid from the macro columns
=================================

Run 10 gave a static drop of 2.84% on ``VDD`` and 2.62% on ``VSS`` against
3% per rail, worst at the second macro of each band (x = 59.5 um), midway
between the ``VDD`` straps at 52.56 and 74.16 um. The upper straps then
stood at a stock 21.6 um pitch on M7, M8 and M9.

Drop by layer
-------------

``make ir-layers`` reads the sign-off run's layout and instance power and
solves each rail again with one layer at a hundredth of its resistance. What
the drop loses is that layer's share. It gave the sign-off figures exactly
for the unchanged grid (2.84% and 2.62% on run 10).

.. list-table::
   :header-rows: 1

   * - Layer at 1/100
     - VDD, run 10
     - VSS, run 10
     - VDD, run 11
     - VSS, run 11
   * - none
     - 2.84%
     - 2.62%
     - 0.88%
     - 0.83%
   * - M1
     - 2.77%
     - 2.57%
     - 0.73%
     - 0.68%
   * - M2
     - 2.77%
     - 2.57%
     - 0.73%
     - 0.68%
   * - M4
     - 2.72%
     - 2.50%
     - 0.88%
     - 0.83%
   * - M5
     - 2.53%
     - 2.14%
     - 0.81%
     - 0.82%
   * - M6
     - 1.73%
     - 1.20%
     - 0.81%
     - 0.79%
   * - M7
     - 1.96%
     - 1.72%
     - 0.79%
     - 0.78%
   * - M8
     - 2.49%
     - 2.46%
     - 0.84%
     - 0.80%
   * - M9
     - 2.84%
     - 2.62%
     - 0.88%
     - 0.83%
   * - all cuts
     - 2.51%
     - 2.31%
     - 0.56%
     - 0.53%

In run 10, M6 and M7 held 1.1 and 0.9 points of the 2.84. Each macro's M4
rails meet M5 straps every 2.16 um, which join the core's M6 straps. The
second macro of each band (x = 55.3 to 63.7 um) had no M7 strap over it:
the nearest ``VDD`` straps stood at 48.45 and 70.05 um, so its 4.4 mA ran up
to 7 um along the 0.288 um M6 straps before it could climb. M9 straps add
nothing, because the whole of each M9 strap is a source.

Fix
---

``flow/pdn.tcl`` now finds the macro columns from the placed macros (centres
44.788, 59.476, 74.164 and 88.852 um, 14.688 um apart) and places:

- a VSS and VDD pair of M7 straps (0.544 um, one width apart) centred on
  every column and midway between columns, 7.344 um apart,
- a pair of M9 straps (1.6 um) centred on every column, 14.688 um apart,
- M8 pairs every 10.8 um, three across each macro band.

The routing layers are unchanged: signals on M1 to M7, supply alone on M8
and M9. M7 straps now take 15% of M7, where the signals used about 7% of
its tracks in run 10 (17,490 um of wire). A first build with the straps
half a width off their centres gave 0.72% and 0.68% on its own placement
and power.

Results
-------

Sign-off of run 11 (commit ``210e400``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 881 s
           note: static, with ideal supplies: VDD over its 6 pin shapes on M9; VSS over its 6 pin shapes on M9
   VDD  Worstcase IR drop: 6.14e-03 V   Percentage drop  : 0.88 %
   VSS  Worstcase IR drop: 5.81e-03 V   Percentage drop  : 0.83 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - static drop, VDD
     - 2.836% (19.8 mV)
     - 0.88% (6.1 mV)
   * - static drop, VSS
     - 2.616%
     - 0.83%
   * - M9 straps of each rail (supply pins)
     - 5
     - 6
   * - M7 wire of signals
     - 17,490 um
     - 17,085 um
   * - setup slack, func SS
     - +73.0 ps
     - +57.3 ps

Both rails are under 1%. In run 11 the standard-cell rails and the cuts hold
most of what is left (0.15 and 0.32 of the 0.88 points on VDD), and the
macros are no longer the worst points. At the cluster this is the block's
own share of the drop, which adds to the cluster grid's up to the M9 pins.

Not checked
-----------

- Current density is not judged: the kit has no limits for it.
- The DRC deck's ``V7.M8.AUX.2`` and ``V6.M7.AUX.2`` markers, which stock
  blocks break too and sign-off does not judge, rose from 2,380 and 980 to
  12,834 and 2,604 on the windows the deck drew, with the grid's extra
  M7 to M8 crossings. They were counted and not read further.
- The drop rests on 2.0 mW for each macro, as the specification assumes,
  and on the macro's typical view.
