Clock trees after the south port constraints
============================================

Run 24 met both margins of the crossing-pair balance, but five clock figures
came out narrower than in run 11: ``clk_core`` skew, ``clk_half`` skew,
``clk_quarter`` insertion and skew, and the idle standard-cell power
(``runs/24_clock_balance.rst``). Runs 26 to 34 looked for their causes and
tried a fix for each. Run 28, the strongest scan flop on the two divider
registers, is kept (commit ``49a47d1``); the other runs were trials of
uncommitted files, and ``tools/README.rst`` lists the commands that they ran.

Causes
------

Each was read on the routed databases of runs 11 and 24, at SS with
extracted parasitics for the clock figures and at TT with the idle window's
activity for power.

- **Idle power.** 38 of the 40 uW more in the idle window are in the clock
  group (174.2 against 212.6 uW); sequential and combinational power are
  equal within 2 uW. The clock cells that switch while every root gate is
  closed are the free branches: the divided trees' free buffers went from 21
  cells and 77.9 uW to 44 cells and 109.3 uW, and the ``clk_core`` root from
  15 cells and 57.5 uW to 17 and 62.9 uW. The ``clk_half`` free branch feeds
  the 177 registers of ``te_regs`` at the south edge and nine enable and
  synchronizer registers at the die centre. In run 11 eight of the centre
  registers hung on one leaf of the trunk to the south; in run 24 the
  builder gave them four chains of their own, which run 44 um south and
  back.
- **``clk_core`` skew.** The latest registers are the write channel
  registers of slice 2. One BUFx12 behind the slice's write gate drives 24
  leaves over 60 by 40 um (41 fF, 48 ps of slew at the leaves), and its far
  BUFx4 leaves take 56 ps. In run 11 the same gate drove 12 leaves, seven of
  them BUFx8.
- **``clk_quarter`` insertion.** The export gate's tree has a middle level
  in run 24 that run 11 did not need: the registers of lane bits 2 and 7 and
  some others stand at 137 to 163 um, up to 97 um north of their pins, where
  run 11's export registers ended at 136 um.
- **Divided insertion as a whole.** Both divided clocks start at the divider
  registers. Their ``SDFHx1`` takes 76.7 ps from clock to ``QN`` at 50 ps of
  output slew, and the mux behind it 33.4 ps on that slew.

Trials
------

Clock report at SS from the ``clk_core`` pin, extracted parasitics, in ps;
idle power from ``make power-ratio``; setup is the flow's own report after
the ECO. Every run starts from run 24's placement, or from run 28's for runs
29 to 34, which differ from it only in the divider cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 24
     - ``clk_core`` insertion / skew
     - ``clk_half`` insertion / skew
     - ``clk_quarter`` insertion / skew
     - Worst pair
     - Idle power
     - Balance cells
   * - 11
     - (release 1.0)
     - 312.1 / 24.2
     - 390.1 / 40.2
     - 346.9 / 5.8
     - 70.3
     - 3.30%
     - 1
   * - 24
     - (release 1.1)
     - 329.4 / 32.2
     - 389.5 / 43.3
     - 355.5 / 6.5
     - 61.6
     - 3.51%
     - 2
   * - 26
     - the router's tree evening after the tree
     - 334.4 / 29.4
     - 383.1 / 31.3
     - 356.8 / 5.0
     - 57.9
     - 3.50%
     - 2
   * - 27
     - tree evening before the macro gates hang, bound 15 ps
     - 330.5 / 27.2
     - 390.5 / 41.7
     - 360.7 / 5.4
     - 54.4
     - not run
     - 2
   * - 28
     - divider registers on ``SDFHx4``
     - 311.9 / 25.6
     - 369.0 / 43.4
     - 337.0 / 5.0
     - 49.4
     - 3.49%
     - 1
   * - 29
     - 28 and the tree evening of 26
     - 324.9 / 27.5
     - 361.8 / 38.6
     - 338.2 / 5.3
     - 44.0
     - 3.48%
     - 2
   * - 30
     - 28 and a tree built without the data paths
     - 329.0 / 28.3
     - 379.6 / 47.6
     - 340.6 / 9.2
     - 50.2
     - 3.26%
     - 2
   * - 31
     - 30 and the tree evening of 26
     - 329.1 / 29.8
     - 371.4 / 40.5
     - 339.9 / 7.7
     - 50.9
     - 3.23%
     - 2
   * - 32
     - 30 with a tree skew bound of 20 ps
     - 329.2 / 28.9
     - 378.3 / 44.8
     - 340.4 / 9.6
     - 49.2
     - 3.26%
     - 2
   * - 33
     - 28 with a tree skew bound of 25 ps, not 40
     - 330.8 / 21.3
     - 375.2 / 40.1
     - 343.6 / 7.7
     - 43.1
     - 3.59%
     - 1
   * - 34
     - 28, root-gate branches and macro gates moved on the estimate
     - 332.9 / 28.5
     - 369.3 / 43.5
     - 338.7 / 5.9
     - 58.2
     - not run
     - 2

Idle power is the cell power of the idle window against that of the
sustained window. Telling the tree builder to spend no skew on the data paths
gave the same DEFs as runs 28 and 29.

- **Divider registers (run 28, kept).** The ``SDFHx4`` takes 58.5 ps from
  clock to ``QN`` with 23 ps of output slew, and the mux 29.3 ps behind it,
  22.3 ps less than run 24 at the mux output. Both divided clocks come that
  much earlier, so their insertion drops by 20.5 and 18.5 ps, the worst
  crossing pair by 12.2 ps, and the balance needs one cell ahead of the
  ``clk_core`` tree, not two. The flow's setting ``CLOCK_DIVIDER_FLOP`` names
  the cell.
- **Tree evening (runs 26, 27, 29, 31).** The router's own repair of a built
  tree evened ``clk_half`` (31.3 and 38.6 ps in runs 26 and 29), but left
  ``clk_core`` later and no narrower, and did not change the idle power.
- **Tree without the data paths (runs 30 to 32).** Built on the clock
  alone, the free branches shrink to 26 divided-tree buffers and 11 at the
  ``clk_core`` root (82.0 and 36.9 uW in run 30), and idle power falls below
  run 11's. Every domain's skew widens, ``clk_quarter`` to 9 ps.
- **Tighter skew bound (runs 32, 33).** Bounded at 25 ps, the builder meets
  run 11's ``clk_core`` and ``clk_half`` skew, but with 455 tree buffers
  against 385, so idle power rises to 3.59%, and ``clk_quarter`` skew widens
  to 7.7 ps.
- **Branch moves on the estimate (run 34).** A step in the tree stage
  resized the buffer ahead of the root gate that held a domain's earliest or
  latest register, or put a delay cell there, and hung a macro clock gate a
  level higher where that brought its pin nearer the middle of its domain.
  The placement estimate put the macro read clock pins 17 to 40 ps later
  than routing does. The step moved slice 0's four read gates, whose pins
  came 10 ps earlier after routing, but not slice 2's two latest, and the
  branch moves that it made (the funnel branch later, slice 2's write branch
  earlier) did not hold after routing: the routed figures came out wider
  than run 28's. The step was not kept.

Result
------

Run 28 (commit ``49a47d1``) gives SIGNOFF PASS with 28 checks passed, both
goals met, and is recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 24
     - Run 28
   * - ``clk_core`` insertion (limit 350 ps)
     - 312.1
     - 329.4
     - 311.9
   * - Worst crossing pair (limit 80 ps)
     - 70.3
     - 61.6
     - 49.4
   * - ``clk_core`` skew (limit 80 ps)
     - 24.2
     - 32.2
     - 25.6
   * - ``clk_half`` insertion / skew (limits 420 / 80 ps)
     - 390.1 / 40.2
     - 389.5 / 43.3
     - 369.0 / 43.4
   * - ``clk_quarter`` insertion / skew (limits 420 / 80 ps)
     - 346.9 / 5.8
     - 355.5 / 6.5
     - 337.0 / 5.0
   * - Idle standard-cell power (limit 15%)
     - 3.3% (0.535 of 16.232 mW)
     - 3.5% (0.575 of 16.365 mW)
     - 3.5% (0.571 of 16.367 mW)
   * - Hold repair cells, ``clk_core`` to ``clk_half`` data
     - 172
     - 135
     - 127
   * - Setup slack, SS (ps)
     - +57.3
     - +84.3
     - +76.4
   * - Hold slack, FF, both modes (ps)
     - +6.5
     - +8.3
     - +6.3

The ``clk_core`` insertion keeps 38.1 ps under its limit and the worst pair
30.6 ps under its own, against 37.9 and 9.7 ps in run 11.

Run 28 against the other items of release 1.1
---------------------------------------------

- South ports (``make south-ports``): every group keeps at least +185.2 ps
  of setup at SS (``axi_ar`` inputs, +201.2 in run 24) and +71.6 ps of hold
  at FF (``axi_w`` output, +68.8). The ``clk_half`` registers clock about
  20 ps earlier than in run 24, and the forwarded edge reaches its pin
  19.7 ps earlier at SS (411.6 against 431.3 ps, early); the inputs' paths
  were not compared one by one.
- Timing models: ``make trial-timing`` passes, all 1,818 figures within
  1.3 ps at SS, TT and FF, and ``make readback-ports`` finds the read-back
  within 0.001 ps of sign-off at all 1,581 port endpoints of each corner.
- DRC marker classes (``make drc-markers``): 12,850 ``V7.M8.AUX.2`` and
  2,576 ``V6.M7.AUX.2`` markers, every one a cut of a supply via array, as
  in runs 11 and 24.
- Hand-off: the check passes 14 of 14 on 827 ports, the read-back equals
  sign-off within 0.1 ps in both modes at every corner, the hand-off netlist
  is equivalent to the RTL, and all 16 chains shift through it. The abstract
  is the same file as run 11's, so make kept run 11's trial top.

Open
----

Three figures stay beyond run 11's, each within its limit by a wide margin:

- ``clk_core`` skew, 25.6 ps against 24.2. Its latest registers are still
  slice 2's write channel registers under one wide driver; the trees that met
  the figure (run 33) did so with more buffers and more idle power.
- ``clk_half`` skew, 43.4 ps against 40.2. Its latest sinks are the read
  clock pins of slice 2's first two macros (368 and 369 ps, the next 361 ps);
  the trees that met it (runs 26, 29, 33) widened ``clk_core`` skew or idle
  power.
- Idle power, 3.49% against 3.30%. The builder's free-branch chains cost it;
  only the trees built without the data paths (runs 30 to 32) met it, and
  they widened every skew.

Each was tried in three ways (tree evening, trees without the data paths,
a tighter skew bound) and in run 34's branch moves, and no tree of those met
all of run 11's figures at once. They are listed in ``signoff/pending``.
