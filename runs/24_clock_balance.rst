Crossing-pair margin
====================

Run 11 left 37.9 ps under the ``clk_core`` insertion limit (312.1 against
350 ps) and 9.7 ps under the crossing-pair skew limit (70.3 against 80 ps).
The divided clocks start at the divider, behind one clock-to-output and a mux,
so ``clk_core`` is delayed by cells ahead of its tree. The balance stopped
adding them when the placement estimate of the latest ``clk_core`` register
would pass 333 ps.

Cause
-----

The estimate took only the registers clocked on the rising edge. The latest
``clk_core`` registers of every run are the falling-edge macro input registers
in the channels (``write_data_fall`` of slice 2 in runs 20, 23 and 24), so
the estimate missed the registers that set the figure. Against the routed
report it came out 10.4 ps high in run 11 and 2.1 ps low in run 20, and a
fixed limit on it could not share the margin. The crossing pairs were judged
by the gap between the mean clocks, which stands 13 to 20 ps under the worst
routed pair.

Fix
---

The balance now estimates both figures the way the clock report measures
them: the latest ``clk_core`` register at its active edge, falling-edge
registers from the falling edge, and the worst pair over the 5,776 crossing
register pairs, found backwards from each data pin. Each figure is corrected
by the least favourable shift that routing gave it, and each step puts in
the cell that most widens the smaller margin (``flow/clock_root.tcl``,
commit ``9dc411a``). Estimated after the tree and read again from the routed
clock report:

.. list-table::
   :header-rows: 1

   * - Run
     - Latest ``clk_core``, estimate / routed (ps)
     - Shift (ps)
     - Worst pair, estimate / routed (ps)
     - Shift (ps)
   * - 10
     - 351.4 / 335.1
     - -16.3
     - 41.6 / 48.7
     - +7.1
   * - 11
     - 323.7 / 312.1
     - -11.6
     - 74.7 / 70.3
     - -4.4
   * - 21
     - 335.9 / 322.3
     - -13.6
     - 51.4 / 59.7
     - +8.3
   * - 22
     - 336.9 / 325.0
     - -11.9
     - 64.3 / 71.9
     - +7.6
   * - 23
     - 351.2 / 337.4
     - -13.8
     - 49.6 / 53.8
     - +4.2
   * - 24
     - 341.7 / 329.4
     - -12.3
     - 54.9 / 61.6
     - +6.7

Runs 10 to 23 were read from their databases after the tree. Run 24's
estimate is the balance's own, printed in the tree step's log. The balance
counts -11.6 ps and +8.3 ps, the least favourable shifts of runs 10 to 23.

Runs
----

Run 20 (commit ``a092c1d``) kept the old balance with a limit of 337 ps and
took the south port constraints (``runs/20_south_ports.rst``). Runs 21 and 22
tried to shorten the ``clk_quarter`` tree, which had gained a level when 30
lane registers were placed up to 27 um north of the last lane pin. Run 21
(commit ``e673479``) put the export in a region of its own inside the east
strip. Sign-off's placement check then found all 170 export cells outside
their region, since it does not allow one region inside another. Run 22
split the funnel's region round the export's, a trial of uncommitted files:
the divided trees came 13 ps later and the worst pair reached 71.9 ps. Both
were taken out (commit ``c1cbfb9``). Run 23 was a trial of the new balance
with the rising-edge estimate, and missed the insertion margin by 2.4 ps.
Run 24 is the committed fix on run 20's floorplan.

.. code-block:: text

   Balance: clk_core latest 341.7 ps, worst crossing pair 54.9 ps, margins 19.9 and 16.8 ps
   Balance: BUFx2_ASAP7_75t_L ahead of the clk_core tree
   Balance: 2 delay cells ahead of the clk_core tree, smaller margin 16.8 ps

Clock report at SS from the ``clk_core`` pin, extracted parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` insertion / skew
     - ``clk_half`` insertion / skew
     - ``clk_quarter`` insertion / skew
     - Worst pair
     - Cells ahead of the tree
   * - 11
     - 312.1 / 24.2
     - 390.1 / 40.2
     - 346.9 / 5.8
     - 70.3
     - HB1xp67
   * - 20
     - 333.3 / 29.4
     - 391.6 / 43.4
     - 359.6 / 7.3
     - 56.4
     - HB1xp67, HB1xp67
   * - 21
     - 322.3 / 24.9
     - 375.3 / 36.4
     - 354.4 / 7.2
     - 59.7
     - HB1xp67, HB1xp67
   * - 22
     - 325.0 / 27.0
     - 394.8 / 38.1
     - 342.5 / 6.0
     - 71.9
     - HB1xp67, HB1xp67
   * - 23
     - 337.4 / 34.4
     - 391.1 / 44.0
     - 358.5 / 6.9
     - 53.8
     - HB1xp67, BUFx4
   * - 24
     - 329.4 / 32.2
     - 389.5 / 43.3
     - 355.5 / 6.5
     - 61.6
     - HB1xp67, BUFx2

Results
-------

Run 24 (commit ``9dc411a``) keeps 20.6 ps under the insertion limit and
18.4 ps under the pair limit, against 37.9 and 9.7 ps in run 11. The
estimate had promised at least 19.9 and 16.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 24
   * - ``clk_core`` insertion margin (ps)
     - 37.9
     - 20.6
   * - Worst crossing pair margin (ps)
     - 9.7
     - 18.4
   * - ``clk_core`` skew margin (ps)
     - 55.8
     - 47.8
   * - ``clk_half`` insertion / skew margin (ps)
     - 29.9 / 39.8
     - 30.5 / 36.7
   * - ``clk_quarter`` insertion / skew margin (ps)
     - 73.1 / 74.2
     - 64.5 / 73.5
   * - Idle standard-cell power (limit 15%)
     - 3.3% (0.535 of 16.232 mW)
     - 3.5% (0.575 of 16.365 mW)
   * - Hold repair cells, ``clk_core`` to ``clk_half`` data
     - 172
     - 135
   * - Setup slack, SS (ps)
     - +57.3
     - +84.3

The later ``clk_core`` brings its data toward the divided registers that
capture it, so 37 fewer repair cells hold the ``clk_core`` to ``clk_half``
paths (``make hold-classes``).

Open
----

- Every domain keeps the margins that the requirements ask for, but five
  figures are narrower than in run 11: ``clk_core`` skew by 8.0 ps,
  ``clk_half`` skew by 3.1 ps, ``clk_quarter`` insertion by 8.6 ps and its
  skew by 0.7 ps, and idle power by 0.2 points. None of them depends on the
  cells ahead of the ``clk_core`` tree. They follow the trees that the builder
  made for run 20's netlist, which the south port constraints changed: its
  ``clk_core`` tree has 266 buffers against 190 in run 11, the latest
  registers are the channel registers of slice 2 behind a 56 ps leaf (run 23), and
  the ``clk_quarter`` tree has one level more. Two floorplan trials for the
  ``clk_quarter`` tree (runs 21 and 22) were not kept.
- The shift bounds rest on five runs of one floorplan. A tree whose routing
  moves a figure beyond them would leave less margin than the estimate.
