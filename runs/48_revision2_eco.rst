Revision 2 as a functional ECO
==============================

Revision 2 changes what a write to ``LOSTn`` does (the specification's Loss
counts) and is built on the routed database of release 1.3 (run 45, DEF MD5
``95709e7e892590d4077c830489100e5e``), which make still rebuilds from the
frozen RTL. Runs 48 to 50 were trials of the RTL patch and the ECO stages.
Run 51 was the ECO of commit ``7d932b7``; the clean clone of run 52 built
another DEF from the same commit (``runs/52_release.rst``), because the plan
walked a set in an order that followed the interpreter's hash seed. Run 53
is the ECO of commit ``1f2ef75``, which fixed that. Its DEF (MD5
``ab4a50203cfa46c3b77877b088b9bc33``) came out the same in the project's
build folder, in a second build folder and in a clean clone of commit
``9ddc415`` with an empty home folder, which built release 1.3 and the ECO
in 10 min 33 s and held the change list to the committed frozen table.

How the ECO works
-----------------

``flow/eco_netlist.py`` compares the resynthesized netlist with run 45's
routed DEF. A register input counts as changed when the structure of its
fan-in differs and random simulation from the same register and port values
tells the two functions apart, because synthesis restructures logic that the
patch never touched: 3,387 register inputs differ in structure alone, and
135 in function (``read_ready``, ``read_data_q[9:8]``, and each slice's
``lost_count`` and ``lost_saturated``). Their cones and those of the 169 new
flops are copied in by register name. A net of a new cone is taken from the
base where its structure matches, or where it depends on the same registers
and ports and its simulated function matches (112 of the 434 base nets
reused). The equivalence checks of the sign-off run stand behind that
second kind of match, and both passed. Four stages then place, route,
repair and fill:

- ``revision2_place``: the edit, dead gates swept (384 cells), new cells
  placed with every base cell held, setup repair on placement,
- ``revision2_route``: every signal net routed again, repair of setup and
  hold on the global routes, detailed routing,
- ``revision2_shift``: shift-mode hold of the new chain hops,
- ``revision2_final``: up to three rounds of setup repair on extracted
  wires, fill, and the change list for the frozen table.

A base cell is never sized, moved or removed by a repair: each stage holds
every base cell and every net that no new cell touches.

Causes and fixes, runs 48 to 50
-------------------------------

- **Run 48, the value straight into the count.** The plan's structure, with
  ``lost_subtrahend`` subtracted in the cycle of the request, placed at
  -237.5 ps on the new path. The launch clock arrived at 408.8 ps with a
  134 ps slew, on a ``clk_half`` leaf that had taken all 33 new flops, and
  the subtract, clamp and increment took 981 ps of logic after it. Routing
  only the nets that the edit touched stood at 2,200 violations after 20
  rounds, because the new cells sit under the base's wires; every signal
  net is routed again since. Routed, the block missed setup by 118.7 ps on
  64 ends. Its sign-off run passed the equivalence, RTL and frozen checks,
  and failed slack, the slew of new flops' scan enables (0.363 ns against
  0.32) and the port buffers (33 ports met new logic directly).
- **Run 49, the fallback and its timing.** Each slice copies the value at
  the edge that samples its toggle, which the plan names as the fallback
  when placed timing leaves the path short. It took the slice's difference
  too: each slice registers ``count - value`` with the increment applied at
  that edge (34 flops a slice) and loads the count one cycle later from that
  difference plus 0, 1 or 2. Synthesis builds an adder as a ripple of full
  adders and folded written prefix trees back into ripples, so the path
  stood at -74.1 ps on placement, -64.9 ps after the router's high-effort
  repair. With keep attributes on the trees it placed at +24.4 ps, but
  routed at -190.7 ps: the new cells started at the mean of their pins, so
  each tree level sat between the slice and ``te_regs`` and every net of the
  cone was long (15 to 25 fF).
- **Run 50, cones at their registers.** Each new gate now starts at the mean
  place of the registers its output reaches. With keep attributes on every
  tree, setup repair on the global routes at a 60 ps margin resized 3,501
  cells and the detailed route left 1,481 violations; with the margin at 40
  ps and area priced at 5 it left 1,330. With keep attributes on the
  difference's tree alone the route closed and missed setup by 33.7 ps on 3
  ends, and shift-mode hold then put 300 ps of delay cells on the value's
  inputs from ``axi_wdata``, whose load enable used the late AXI valids:
  ``clk_half`` setup fell to -336.8 ps.

Runs 51 and 53 keep the keep attributes on the difference's tree only, take
the load enable from ``write_ready`` and the registered address (AXI holds
both valids up to the ready cycle), hang new flops of a divided clock on the
earliest leaf near them and new ``clk_core`` flops on the latest, hold the
new port buffers, and repair setup on extracted wires in up to three
rounds. The worst crossing pair came from 82.3 ps (over the 80 ps limit, in
the run before the leaf choice) to 67.7 ps in run 51 and 65.5 ps in run 53.

.. list-table::
   :header-rows: 1

   * - Run
     - New gates
     - New path on placement (ps)
     - Routed setup, flow (ps)
     - Routed ``clk_half`` setup, flow (ps)
     - Outcome
   * - 48
     - 1,471
     - -237.5
     - -118.7 (64 ends)
     - +3.4
     - slack, slew and port buffers fail
   * - 49, difference registered
     - 2,486
     - -74.1
     - not routed
     - not routed
     - stopped on placement
   * - 49, keep on all trees
     - 4,712
     - +24.4
     - -190.7 (232 ends)
     - -30.9
     - long nets in the cones
   * - 50, keep on all trees
     - 4,376
     - +47.9
     - 1,330 route violations
     - not timed
     - route did not close
   * - 50, keep on one tree
     - 3,644
     - +64.2
     - -33.7 (3 ends)
     - -336.8
     - valids in the load enable
   * - 51
     - 3,633
     - +67.9
     - +5.5
     - +174.1
     - SIGNOFF OPEN, mutants 25 of 30
   * - 53
     - 3,633
     - +51.5
     - +3.1
     - +188.4
     - SIGNOFF PASS, below

Run 53
------

The ECO's figures, from its change list and the sign-off run's frozen
check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 53
   * - Cells added
     - 5,038 (3,633 gates of the plan, 18 of them buffers behind input
       ports, 169 new flops, and the repair's buffers and hold cells)
   * - Cells removed
     - 384
   * - Cells resized, cells moved
     - 0, 0
   * - Nets routed again
     - every signal net; 21,289 differ from run 45's wires
   * - New path, ``lost_subtrahend`` to ``lost_base``, setup at SS
     - +51.5 ps on placement; +100.7 ps routed (hold +98.3 ps at FF)
   * - ``lost_base`` to the count, setup at SS
     - +83.0 ps routed (hold +30.2 ps at FF, on a scan hop)

The routed figures of the new paths are ``make eco-write-back-path`` on the
hand-off views; that script fails on release 1.3's views, which have no such
path.

Sign-off
--------

``signoff run signoff/centaurus_te_eco.toml --record`` on run 53, excerpt:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  rtl          6 of 6 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=30253 die_area_um2=18738 cell_area_um2=5517.8 power_mw=68.604
            setup_slack_ns=0.020038 hold_slack_ns=0.00466 ...
   SIGNOFF PASS centaurus_te_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS (+20.0 ps) runs from slice 0's retire capture
into its count through the late drop. Hold is +20.2, +10.9 and +4.7 ps at
SS, TT and FF in both modes, on release 1.3's FIFO write registers. The
mutant check catches 26 of 30 and 20 of 20 with the bench's third round
(``runs/47_revision1_bench.rst``). The DRC deck's 38,445 markers (42 of 209
windows) lie in the 15 stock rules and are not judged. The record is
``runs/signoff.csv``'s rows for ``centaurus_te_eco``. Run 51's sign-off run
had given SIGNOFF OPEN with the same checks passing but mutants (25 of 30,
before the third round).

Own checks on run 53 (``make eco-own-checks``):

.. code-block:: text

   PASS scan shift: 16 chains, 7801 flops, 2520 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.585 mW against 16.779 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS retire to FIFO write: 40813 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8)
   PASS keep-outs: ... 311 cells of the base stand in them unchanged and were not judged
   PASS scan chains: 16 chains over 7801 flops, 487 to 488 long, falling-edge flops first, ...
   PASS floorplan and scan
   domain       registers macro pins  earliest    latest    skew   limit  verdict
   clk_core          6060         16     284.4     316.9    32.5     350  pass
   clk_half          1569         16     332.2     370.9    38.7     420  pass
   clk_quarter        170          0     333.2     337.4     4.2     420  pass
   launch       capture       pairs worst skew
   clk_core     clk_half        953       48.7
   clk_core     clk_quarter     135       39.7
   clk_half     clk_core       6340       65.5
   clk_quarter  clk_core        736       45.7
   PASS clock skew and insertion delay

Hand-off of run 53 (``make eco-handoff-checks``): the views from the ECO
database, their read-back at every corner, equivalence of the hand-off
netlist with the patched RTL, the scan shift by the new chain file and the
trial top.

.. code-block:: text

   hand-off check: 14 passed, 827 ports
   SS setup_slack_ps 20.0   SS hold_slack_ps 20.2   SS shift_hold_slack_ps 20.2
   TT setup_slack_ps 252.7  TT hold_slack_ps 10.9   TT shift_hold_slack_ps 10.9
   FF setup_slack_ps 304.6  FF hold_slack_ps 4.7    FF shift_hold_slack_ps 4.7
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 16 chains, 7801 flops, 2520 shift cycles, every flop read 8 times

The read-back equals the sign-off run's slack at every corner in both modes.
The abstract of run 53 is the same file as run 51's, so make kept the trial
top of run 51's abstract: 827 signal pins and 12 supply straps connected, 0
unreached and 0 DRC markers.
``make eco-trial-timing`` puts the timing models at a trial top against flat
timing: every figure agrees within the 2.0 ps tolerance, the largest gap on
the SS setup of the inputs timed against ``clk_half_out`` (198.7 against
199.5 ps, printed as 2.0 after rounding of the worst port), and ``make
eco-readback-ports`` reads every port endpoint back within 0.001 ps of
sign-off at SS, TT and FF. Run 51's trial timing had agreed within 1.7 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45 (release 1.3)
     - Run 53 (revision 2)
   * - Setup at SS
     - +79.6 ps
     - +20.0 ps
   * - Hold at SS / TT / FF (both modes)
     - +19.3 / +10.2 / +4.8 ps
     - +20.2 / +10.9 / +4.7 ps
   * - Skew, ``clk_core`` / ``clk_half`` / ``clk_quarter``
     - 21.2 / 39.3 / 4.7 ps
     - 32.5 / 38.7 / 4.2 ps
   * - Insertion, ``clk_core`` / ``clk_half`` / ``clk_quarter``
     - 305.2 / 370.4 / 336.7 ps
     - 316.9 / 370.9 / 337.4 ps
   * - Worst crossing pair
     - 61.6 ps
     - 65.5 ps
   * - Idle standard-cell power
     - 3.29% (0.539 of 16.386 mW)
     - 3.49% (0.585 of 16.779 mW)
   * - Power at full load
     - 68.18 mW
     - 68.60 mW
   * - Static IR drop, VDD / VSS
     - 0.73% / 0.68%
     - 0.73% / 0.68%
   * - Cell area
     - 5,040.3 um2
     - 5,517.8 um2
   * - Cells at synthesis / placed
     - 27,054 / 32,312
     - 30,253 / 36,966
   * - Scan chains
     - 16 of 477
     - 16 of 487 and 488
   * - Coverage, lines / branches
     - 98.6% / 95.8%
     - 98.5% / 96.1%
   * - Mutants, all / control
     - 86.7% / 95%
     - 86.7% / 100%
   * - Export bandwidth, die area, SLVT share, outline
     - 4.00 GB/s, 18,738 um2, 0%, 1:1.799
     - the same
   * - Retire to FIFO write, no spill
     - 5 to 6 cycles
     - 5 to 6 cycles

The layout picture marks the ECO's cells: red for added gates and buffers,
yellow for the new flops, over the base's cells in grey. The dense patch at
the south-west corner is slice 3's count logic beside the value's registers
in ``te_regs``.

.. image:: revision2.png
   :width: 300

Not checked
-----------

- The ECO routes every signal net again, the clock nets included, so
  ``clk_core`` skew grew from 21.2 to 32.5 ps (limit 80); the routed
  evening of release 1.3 moves tree cells, which the frozen table keeps.
- The function match of base nets rests on random simulation; the sign-off
  equivalence checks prove the result, not each match.
- No full ``make signoff`` from a clean clone ran after the fix of run 52's
  finding within this record; the clean clone of run 53 built the two DEFs
  and held the frozen table, and the sign-off run and the checks ran in the
  project's build folder. Run 54 later ran it in full on commit ``5062aee``
  and repeated run 53 (``runs/54_release.rst``).
