Idle clock power and routed skew
================================

Release 1.2 (run 28) left three figures beyond run 11's: ``clk_core`` skew
25.6 ps (24.2), ``clk_half`` skew 43.4 ps (40.2) and idle standard-cell power
3.49% (3.30%) (``runs/26_clock_trees.rst``). Runs 36 to 44 were trials on
copies of the flow; run 45 is the flow of commit ``69e54b4`` from committed
files, and its DEF is the same file as run 44's (MD5
``95709e7e892590d4077c830489100e5e``). ``tools/README.rst`` lists the router
commands that the trials ran.

Causes
------

Read on run 28's routed database, at SS with extracted parasitics for the
clock figures and at TT with the idle window's activity for power, as in
record 26.

- **Idle power.** The clock unit's enable and synchronizer registers (12 on
  ``clk_core``, 9 on ``clk_half``, 3 on ``clk_quarter``) sit beside the root
  gates at the die centre and are never gated. The tree builder makes them
  wait for the gated branches, about 300 ps deep, behind chains of tree
  buffers of their own: on ``clk_core`` four ``BUFx4``/``BUFx6f`` in a row
  and five leaves of two or three registers (27.9 uW at idle); on
  ``clk_half`` four chains of two to four buffers, two of which run 44 um
  south and back (25.9 uW). The idle window clocks all of them in full.
- **``clk_core`` skew.** Besides slice 2's write channel registers (record
  26), the latest pin after the evening (runs 36 and 43) is slice 2's first
  macro write clock,
  behind its write gate, an ``ICGx1``, and one ``BUFx12``: 4.5 ps after the
  next pin in run 43.
- **``clk_half`` skew.** The read gates of slice 2's first two macros hang
  on a ``BUFx4`` 10 um from them, and their read clock pins come 7 ps after
  the next (record 26). The placement estimate put these pins 17 to 40 ps
  off their routed arrival, so no step on the estimate could place them
  (run 34).

Trials
------

Clock report at SS from the ``clk_core`` pin, extracted parasitics, in ps;
idle power from ``make power-ratio`` (idle cell power over sustained cell
power, in mW; the share from the check's own logs to five places). Every run starts from run 28's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 28
     - ``clk_core`` insertion / skew
     - ``clk_half`` insertion / skew
     - ``clk_quarter`` insertion / skew
     - Worst pair
     - Idle power
   * - 11
     - (release 1.0)
     - 312.1 / 24.2
     - 390.1 / 40.2
     - 346.9 / 5.8
     - 70.3
     - 3.295% (0.535 / 16.232)
   * - 28
     - (release 1.2)
     - 311.9 / 25.6
     - 369.0 / 43.4
     - 337.0 / 5.0
     - 49.4
     - 3.489% (0.571 / 16.367)
   * - 36
     - the router's evening of the routed tree
     - 309.9 / 23.1
     - 362.2 / 35.9
     - 336.0 / 4.4
     - 54.5
     - 3.454% (0.567 / 16.405)
   * - 37
     - tree built without the data paths, and the evening of 36
     - 329.7 / 28.7
     - 373.4 / 36.0
     - 345.1 / 7.4
     - 50.0
     - 3.245% (0.534 / 16.466)
   * - 38
     - 36 with delay cells offered to the tree builder
     - 309.9 / 23.1
     - 362.2 / 35.9
     - 336.0 / 4.4
     - 54.5
     - 3.454% (0.567 / 16.405)
   * - 39
     - 36, the clock unit's registers of all three clocks taken off before
       the tree and hung on lines of delay cells; hold repaired after
       routing to 10 and 20 ps
     - clock report failed: ``quarter_level`` at 442.6 ps on ``clk_half``
       (limit 420), a crossing pair at 82.2 ps
     -
     -
     -
     - not run
   * - 40
     - 39 with lines on ``clk_core`` and ``clk_half`` registers of the
       rising edge only, trimmed on extracted wires
     - 334.0 / 23.0
     - 382.2 / 46.3
     - 340.5 / 8.7
     - 40.5
     - 3.543% (0.583 / 16.450)
   * - 41
     - 40 with the lines set after the divided-clock balance, hold after
       routing to 5 ps
     - 320.5 / 23.1
     - 383.5 / 46.6
     - 339.4 / 7.2
     - 54.5
     - 3.337% (0.547 / 16.398)
   * - 42
     - 36 with hold repaired after the evening to 5 ps
     - 309.9 / 23.1
     - 362.2 / 35.9
     - 336.1 / 4.4
     - 54.6
     - 3.454% (0.567 / 16.410)
   * - 43
     - 42 with the lines of 41 on a tree built with the registers, which
       are taken off it afterwards with the buffers that fed them alone
     - 309.7 / 25.7
     - 370.4 / 39.3
     - 336.7 / 4.7
     - 61.6
     - 3.288% (0.539 / 16.386)
   * - 44
     - 43 with the gate behind a clock's latest pin sized up on extracted
       wires
     - 305.2 / 21.2
     - 370.4 / 39.3
     - 336.7 / 4.7
     - 61.6
     - 3.288% (0.539 / 16.386)
   * - 45
     - 44 from committed files (commit ``69e54b4``), same DEF
     - 305.2 / 21.2
     - 370.4 / 39.3
     - 336.7 / 4.7
     - 61.6
     - 3.288% (0.539 / 16.386)

- **Routed evening (runs 36, 38, 42).** The router's own evening of a
  routed tree judges each round on extracted wires, so it does not suffer
  the estimate's error that spoiled runs 26 to 34. On run 28 it met both
  skews at once and kept every insertion, but idle power stayed at 3.454%,
  and the hold slack at FF fell to +1.1 ps in sign-off (``--only slack``),
  on scan hops between two leaves of slice 0's write tree that the evening
  resized. Hold repaired again after the evening to 5 ps brings it to
  +4.7 ps (run 42). Delay cells offered to the builder were not used.
- **Tree without the data paths (run 37).** Idle power met, but
  ``clk_core`` insertion and skew and ``clk_quarter`` skew widened, as in
  runs 30 to 32.
- **Delay lines, first forms (runs 39 to 41).** The kit's ``HB4xp67`` takes
  about 60 ps at SS for 0.24 fJ of internal energy a cycle, against 0.81 fJ
  for a ``BUFx4``, which takes about 30 ps (the kit's tables). Hung on lines of these cells,
  the unit registers' clocks cost 11.5 uW in place of about 45 uW of tree
  buffers. But the larger cells pass a falling edge about 17 ps slower than
  a rising one, which put the falling-edge register ``quarter_level`` 61 ps
  after the other ``clk_half`` unit registers (run 39); registers taken off
  before the tree changed the rest of the tree, so the balance put two cells
  ahead of ``clk_core`` and its insertion rose to 320 to 334 ps (runs 40,
  41); and hold repaired after routing to the full 10 and 20 ps put hold
  cells on the retire port paths, which switch in the idle window (hold
  cells 67.6 uW at idle in run 36, 109.5 uW in run 40).
- **Delay lines as kept (runs 43 to 45).** The tree is built with the unit
  registers of ``clk_core`` and ``clk_half`` (rising edge), so the rest of
  it is as in run 28; then they are taken off, the 17 buffers that fed them
  alone are removed, and after the balance each clock's registers hang
  behind one ``BUFx4`` leaf on a line of three delay cells that ends at the
  mean arrival of the clock's other registers on the estimate. After
  detailed routing each line's cells are resized among ``HB1xp67`` to
  ``HB4xp67`` on extracted wires while that brings the registers nearer the
  clock's mean (``clk_core`` 328.6 to 297.5 ps against 292.2 ps,
  ``clk_half`` 380.1 to 333.8 ps against 338.1 ps). The ``clk_quarter`` unit
  registers stay in the tree: that tree spans 5 ps, less than a line's
  smallest step.
- **Late gate sizing (runs 44, 45).** After the evening, on extracted
  wires, the clock gate behind each clock's latest pin takes the next larger
  ``ICG`` while that narrows the clock's skew: slice 2's first write gate
  went from ``ICGx1`` to ``ICGx2`` and ``clk_core`` skew from 25.7 to
  21.2 ps. No gate behind the latest ``clk_half`` or ``clk_quarter`` pin had
  a larger size that narrowed its skew.

Idle power by cell group, TT, idle window, uW (per-instance power of the
clock and hold cells, read with the power check's own activity and
parasitics):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 28
     - Run 45
   * - Clock tree buffers
     - 171.7
     - 125.6
   * - Delay lines and their leaves
     - 0
     - 11.5
   * - Hold cells
     - 67.6
     - 69.4
   * - ``clk_core`` free branch, all cells from the root
     - 69.2 (26 cells)
     - 48.3 (20 cells)
   * - ``clk_half`` free branch, all cells from the root
     - 113.9 (45 cells)
     - 101.1 (42 cells)
   * - Idle cell power, all cells
     - 571
     - 539

Result
------

Run 45 (commit ``69e54b4``) gives SIGNOFF PASS with 28 checks passed, both
goals met, and is recorded in ``runs/signoff.csv`` (commit ``2e496cd``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 28
     - Run 45
   * - ``clk_core`` insertion (limit 350 ps)
     - 312.1
     - 311.9
     - 305.2
   * - Worst crossing pair (limit 80 ps)
     - 70.3
     - 49.4
     - 61.6
   * - ``clk_core`` skew (limit 80 ps)
     - 24.2
     - 25.6
     - 21.2
   * - ``clk_half`` insertion / skew (limits 420 / 80 ps)
     - 390.1 / 40.2
     - 369.0 / 43.4
     - 370.4 / 39.3
   * - ``clk_quarter`` insertion / skew (limits 420 / 80 ps)
     - 346.9 / 5.8
     - 337.0 / 5.0
     - 336.7 / 4.7
   * - Idle standard-cell power (limit 15%)
     - 3.295% (0.53478 of 16.23168 mW)
     - 3.489% (0.57105 of 16.36711 mW)
     - 3.288% (0.53872 of 16.38563 mW)
   * - Setup slack, SS (ps)
     - +57.3
     - +76.4
     - +79.6
   * - Hold slack, FF, both modes (ps)
     - +6.5
     - +6.3
     - +4.8
   * - Retire delay cells (a bit, most on one bit)
     - not read
     - 1,414 (2.9, 4)
     - 1,429 (3.0, 4)

Idle power is read to five places from the power check's own logs (the
check prints three). The ``clk_core`` insertion keeps 44.8 ps under its
limit and the worst pair 18.4 ps under its own, against 37.9 and 9.7 ps in
run 11, so item 3 of release 1.1 holds with every figure of run 11 met.

The ``clk_half`` skew is set by the falling-edge ``quarter_level`` (370.4
ps), which stays in the tree on a chain of its own; the line registers of
``clk_half`` arrive at 333.8 ps and those of ``clk_core`` at 297.0 to
297.4 ps, inside their domains' spread.

Run 45 against the other items of release 1.1
---------------------------------------------

- Hand-off: the check passes 14 of 14 on 827 ports, the read-back equals
  sign-off within 0.1 ps in both modes at every corner, the hand-off netlist
  is equivalent to the RTL, and all 16 chains shift through it. The
  abstract is the same file as before, so make kept the trial top.
- Timing models: ``make trial-timing`` passes, all 1,818 figures within
  1.2 ps at SS, TT and FF, and ``make readback-ports`` finds the read-back
  within 0.001 ps of sign-off at all 1,581 port endpoints of each corner.
- South ports (``make south-ports``): every group keeps at least +210.3 ps
  of setup at SS (``axi_ar`` inputs; +185.2 in run 28) and +72.7 ps of hold
  at FF (``axi_aw`` and ``axi_w`` outputs; +71.6). The lanes keep +2006.8 ps
  of setup at SS and +46.2 ps of hold at FF (+2007.3 and +46.7).
- Hold repair cells (``make hold-classes``): 2,709 in all, 126 of them on
  ``clk_core`` to ``clk_half`` data (run 11: 172, run 28: 127), and 984 on
  the retire inputs.
- Cluster hold (``make cluster-hold``): the retire inputs keep 11.7 ps at
  FF as signed off and -19.2 ps behind a 300 ps cluster tree with a 5%
  spread (run 28: 18.2 and -12.7 ps); the cluster times them flat, as the
  integration notes say. Inside the block the worst is 5.1 ps in this
  analysis.
- DRC marker classes (``make drc-markers``): 12,850 ``V7.M8.AUX.2`` and
  2,576 ``V6.M7.AUX.2`` markers, every one a cut of a supply via array, as
  in runs 11, 24 and 28. The sign-off command counts 29,900 stock-class
  markers that it does not judge (29,814 in run 28).
- Own checks: clock report, scan shift, four-state reset, idle power, Vt
  mix (0% SLVT), floorplan and scan, and retire to FIFO write (5 to 6
  cycles over 37,384 groups without a spill) pass.

Open
----

- Idle power and ``clk_half`` skew meet run 11's figures by 0.007 points
  and 0.9 ps. The trim of the delay lines and the router's evening decide
  both; the evening is the router's own step, and its rounds are kept or
  undone by its own measure, which also weighs hold.
- Hold at FF is +4.8 ps, 1.5 ps less than in run 28, and the retire inputs
  keep 11.7 ps against 18.2, because hold after the evening is repaired to
  5 ps only (run 40 shows what the full margins cost in idle power).
- The delay lines and the gate sizing are judged on extraction with the
  kit's rules in the router's session, the same rules that the clock report
  and sign-off read; a change of extraction would move the trim.
