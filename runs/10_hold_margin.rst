Hold margin
===========

Run 09 passed sign-off with +5.9 ps of hold at the fast corner. Hold inside a
block reads a few picoseconds worse in flat timing at the cluster than in the
block alone, so that margin could be gone at the top. The worst hold paths of
run 09 were scan data inputs (``QN`` to ``SI``) between neighbouring
falling-edge macro input registers, inside one gated branch of the tree.

Clean rebuild first
-------------------

``make signoff`` from an empty build folder at commit ``d66a65a`` (run 09's
flow, with the SR-5 bench case added) rebuilt the database and gave SIGNOFF
PASS with the same figures as run 09, to the last digit (setup 0.071295 ns,
hold 0.005904 ns), in 20 min 45 s. The flow itself, synthesis to GDS, took
about three minutes of it.

Change
------

Commit ``22e2cd3`` raises the functional hold repair margin of the flow from
10 to 20 ps (``HOLD_MARGIN`` in ``flow/settings.mk``). The shift-mode margin
stays at 10 ps. The whole sign-off run on the routed database of that commit
passed, and its figures were recorded in ``runs/signoff.csv`` by the
command's ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (26 of 30, and 19 of 20 in control logic)
   PASS  coverage     3 of 3 items passed   (lines 98.6%, branches 95.8%)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.836%, VSS 2.616%, at most 3)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (margin 10 ps)
     - Run 10 (margin 20 ps)
   * - setup slack, func SS
     - +71.3 ps
     - +73.0 ps
   * - hold slack, func SS / TT / FF
     - +17.6 / +10.9 / +5.9 ps
     - +31.8 / +21.5 / +12.9 ps
   * - hold slack, shift FF
     - +5.9 ps
     - +11.9 ps
   * - hold buffers inserted after the tree
     - 1,871
     - 6,770
   * - placed logic cells (without taps and fill)
     - 32,305
     - 36,764
   * - delay cells (``HB*``) in the block
     - 3,326
     - 7,531
   * - delay cells from the ``rt*`` pins to their registers
     - 1,487 (3.1 a bit, at most 4)
     - 992 (2.1 a bit, at most 4)
   * - standard-cell area
     - 5,042.8 um2
     - 5,321.4 um2 (+5.5%)
   * - power, sustained workload
     - 68.08 mW
     - 68.28 mW
   * - idle standard-cell power
     - 3.5% (0.562 of 16.285 mW)
     - 3.5% (0.573 of 16.482 mW)

Cell counts come from the routed DEF, the ``rt*`` delay cells from
``scripts/input_delay_cells.py`` on each run's hand-off netlist. Run 09's
figures for these were taken on its database rebuilt at commit ``da9c529``,
which routes to the same DEF as run 09. The repair with the larger margin
puts fewer but larger delay cells on the retire inputs.

Own checks on the same database:

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.573 mW against 16.482 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan

Clock report
------------

The clock report now judges every macro clock pin in its domain. The timer
counts the read clocks as register clocks but not the write clocks, which
have only setup and hold checks, so those were found as the macro inputs that
a clock reaches (commit ``da9c529``).

.. code-block:: text

   domain       registers macro pins  earliest    latest    skew   limit  verdict
   clk_core          5924         16     309.0     335.1    26.1     350  pass
   clk_half          1536         16     342.9     413.7    70.8     420  pass
   clk_quarter        170          0     341.8     347.6     5.8     420  pass

   clk_core     clk_half        953       48.7  (worst crossing pair)
   macro clock pins on clk_core: 16, 313.5 to 323.0 ps, judged in the domain above
   macro clock pins on clk_half: 16, 401.7 to 413.7 ps, judged in the domain above

On run 09's database the same report gave clk_half 343.9 to 413.5 ps (69.6 ps
of skew) with the macro read clocks, against 20.4 ps over the registers
alone. The read clocks arrive 40 to 70 ps after the ``clk_half`` registers,
since each hangs on the leaf of its own falling-edge input registers, behind
a clock gate. The two divider registers stay listed and unjudged.

Hand-off read-back
------------------

``make handoff-readback`` times the hand-off views again in OpenSTA, one
corner a session. On run 09's rebuilt database it gave the figures that the
integration notes quoted for run 09 (setup +64.8, hold +18.3 / +11.3 / +6.0
ps, the forwarded clock arrivals to the tenth of a picosecond). On run 10:

.. code-block:: text

   SS setup_slack_ps 65.7        TT setup_slack_ps 233.3       FF setup_slack_ps 287.9
   SS hold_slack_ps 34.1         TT hold_slack_ps 22.1         FF hold_slack_ps 13.0
   SS clk_half_out 416.8..484.0  TT 302.8..350.2               FF 237.9..274.0
   SS clk_quarter_out 385.1..445.2  TT 276.1..318.4            FF 213.9..245.9
   SS lane_hold_slack_ps 91.9    TT lane_hold_slack_ps 59.7    FF lane_hold_slack_ps 40.9

The read-back's SS setup stays 7 ps below sign-off's, as in run 09; that
difference has not been traced.

Clean clone
-----------

In a clean clone of commit ``f4a7468`` with an empty home folder, ``.ci/run``
passed in 6 min 15 s, and ``make signoff`` after it rebuilt the routed
database to the same DEF as this run, gave SIGNOFF PASS with 29 checks
passed (the record check among them, against ``runs/signoff.csv``), and
passed the own checks, the hand-off check and the read-back, in 23 min 3 s.
``make handoff-equiv`` proved the hand-off netlist equal to the RTL in 14 s.

The layout picture ``runs/final.png`` is ``build/pnr/final.png`` of this run
(``flow/picture.tcl``), scaled to 246 x 420 pixels with ImageMagick's
``convert -resize``.
