Release 2.1 spare cells
=======================

Release 2.1 adds spare cells to revision 2's routed database (run 53, DEF
MD5 ``ab4a50203cfa46c3b77877b088b9bc33``) and changes nothing else. The
group mix, the placement rule and the tie-off are given in the
specification (Release 2.1 spare cells).

Run 55 was the spare stage of commit ``7ed14aa``. Its sign-off run passed
every check but the record, which had no row for the new configuration yet,
in 18 min 25 s. Its plan had left ``te_regs`` and the clock unit to the
groups around them, so commit ``8227898`` gives each named floorplan region
a group of its own first. Run 56 is the spare stage of that commit, with
DEF MD5 ``a48e60a3266ae18c4f5a93a7e82324ae``, and its sign-off run with
``--record`` gave SIGNOFF PASS with 29 checks passed in 16 min. Run 55's
DEF was not kept.

How the stage works
-------------------

The stage works on revision 2's DEF as text, so that no base line is
written again by a tool:

- ``flow/spare_plan.py`` plans 43 groups of 13 spares and a tie cell on
  fill sites and lists the fill that comes out and goes back,
- ``flow/spare_def.py apply`` writes the DEF with the spares, the new fill
  and one unrouted tie net per group, and adds the spares that stand in a
  macro channel to that channel's fence group,
- ``flow/spare_route.tcl`` routes the tie nets in a scratch session in which
  every other net is special wiring, cut to windows 4 um around the groups,
  and the tie wiring must stay inside the windows,
- ``flow/spare_def.py splice`` puts the routed tie nets into the DEF with
  the spares,
- ``flow/spare_final.tcl`` reads that DEF back, checks placement, the spares'
  ties and the router's markers, extracts and writes the database,
- ``flow/spare_def.py held`` and ``markers`` hold the final DEF to
  revision 2's.

Causes and fixes
----------------

Trial plans before run 55 routed with shorts that no iteration removed. The router
chooses its own via landing on a pin, and where a base M2 wire covered the
chosen track over a spare's pin, the tie wire had to short to it, since the
base wire is fixed. With 64 iterations the count stood at 5 for 20
iterations. A planner rule that one free M2 track per pin was enough still
left 4. The planner now requires every track over every pin that the tie
reaches to be free of base M2 for 72 nm on either side, and the route came
out clean after three iterations.

A second marker was a short between a base wire and the scan flop itself,
because ``SDFHx1`` carries its ``D`` and ``SE`` pins on M2. The planner now
also keeps the flop's own M2 clear of base M2.

The router's check of the whole layout at the end of the session reports
9,981 markers on run 56's plan (10,778 on a trial plan), all on the held
wiring where the windows cut it. None names a tie net or a spare, and
those are what the stage counts.

The first trial database left 86 sites of rows empty, because fill sites
under base M1 metal were marked blocked and not filled again. Fill now goes
back on every site of a removed fill cell that no spare takes, and
``drt::check_drc`` then reported no empty site.

What the stage did
------------------

.. code-block:: text

   base standard cells 36966, groups 43 (planned 43), spares 559 (1.51%), tie cells 43
   base cells beyond 20 um of a complete group: 0
   fill cells removed 2855, placed again 298
   spare route: 0 markers on tie nets or spares, 9981 on held wiring alone
   PASS held wiring: components 243942 kept and 900 added, pins 829 kept and 0 added,
        specialnets 2 kept and 0 added, nets 38847 kept and 43 added
   PASS markers: 5 markers, all of them the base's own (5)

The five markers of the router's own check are supply stripes beside the
macros' obstructions on M5, in revision 2's database as well. The 43 tie nets
take 357 um of wire on M2 to M4.

Cells added are the 559 spares and 43 tie cells (602), and 900 components
in all with the fill that went back. No base net was routed again: the base
nets' text is the same, and the sign-off command counts 43 nets rerouted,
which are the tie nets, since they are new.

Spare map
---------

.. list-table::
   :header-rows: 1

   * - Area
     - Groups
   * - slice areas of the four bands, west
     - 20
   * - macro channels
     - 12
   * - funnel and export strip, east edge
     - 6
   * - ``te_regs``, south centre
     - 1 (``spare_g41``)
   * - clock unit, centre
     - 1 (``spare_g21``)
   * - strips north of band 0, between bands 1 and 2, and along the south edge
     - 3

The worst base cell, ``u_export/phy_lane0[3]``, lies 19.37 um from every
cell of ``spare_g13``. ``runs/spares.png`` shows the groups in red, drawn
1 um wider than their cells.

Sign-off
--------

Run 56, ``signoff run signoff/centaurus_te_spares.toml --record -j 10``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  frozen       9 of 9 items passed, 259 s
           note: netlist: frozen.except allows 602 changes
           note: logic: frozen.except allows 86 changes
           note: clock_tree: frozen.except allows 86 changes
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  power        3 of 3 items passed, 580 s
   PASS  routing      6 of 6 items passed, 696 s
   PASS  drc          3 of 3 items passed, 846 s
           note: 38544 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 950 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS centaurus_te_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of the frozen table are cells added at most 602 (602), cells
removed, moved and resized 0 (0, 0, 0) and nets rerouted at most 43 (43).
The spare flops, whose clock pin is tied, needed no entry for the
structure, constrained and equivalence checks.

Before and after
----------------

Every target of the README, and a few more figures, against run 53.

.. list-table::
   :header-rows: 1

   * - Target
     - Run 53 (release 2.0)
     - Run 56 (release 2.1)
   * - ``clk_core`` setup at SS, 0.63 V, 100 C, 5% OCV
     - +20.04 ps
     - +20.01 ps
   * - Hold at FF, both modes
     - +4.66 ps
     - +4.66 ps
   * - Hold at SS, both modes
     - +20.17 ps
     - +20.17 ps
   * - Uncertainty, port budgets, derates
     - sdc and constrained pass
     - the same
   * - Crossings at their real ratio
     - 12 exceptions, on reset and scan pins only
     - the same
   * - Skew ``clk_core`` / ``clk_half`` / ``clk_quarter``
     - 32.5 / 38.7 / 4.2 ps
     - the same
   * - Worst crossing pair
     - 65.5 ps
     - the same
   * - Insertion ``clk_core`` / ``clk_half`` / ``clk_quarter``
     - 316.9 / 370.9 / 337.4 ps
     - the same
   * - Idle standard-cell power
     - 3.49% (0.585 of 16.779 mW)
     - 3.49% (0.586 of 16.780 mW)
   * - SLVT share
     - 0%
     - 0%
   * - Outline
     - 102.06 x 183.60 um (1.799)
     - the same
   * - Die area
     - 18,738 um2
     - 18,738 um2
   * - Starting utilization
     - 52.9% (release 1.3's floorplan)
     - the same
   * - Routing layers
     - signals M1 to M7, supply M8 and M9
     - the same
   * - Static IR drop
     - VDD 0.73%, VSS 0.68%
     - the same
   * - Export bandwidth, sustained
     - 4.00 GB/s
     - 4.00 GB/s
   * - Retire to FIFO write, no spill
     - 5 to 6 cycles over 40,813 groups
     - the same
   * - Coverage, lines and branches
     - 98.5% / 96.1%
     - the same
   * - Mutants
     - 86.7% / 100%
     - the same
   * - DRC judged, LVS
     - 0 markers, pass
     - 0 markers, pass
   * - DRC stock classes, not judged
     - 38,445
     - 38,544
   * - Cells at synthesis / placed
     - 30,253 / 36,966
     - 30,253 / 37,568
   * - Cell area
     - 5,517.8 um2
     - 5,596.1 um2
   * - Spares
     - none
     - 559 spares and 43 tie cells in 43 groups, worst base cell 19.37 um
   * - Nets rerouted against the start database
     - 21,289 (against run 45)
     - 43 (against run 53)
   * - Power at full load
     - 68.60 mW
     - 68.61 mW
   * - Leakage
     - 2.1094 mW
     - 2.1102 mW
   * - Wire length
     - 377,663 um
     - 378,020 um

The clock figures are the same to 0.1 ps. Of 7,833 clock sinks, 802 moved by
up to 0.12 ps (721 on ``clk_core``, 58 on ``clk_half``, 23 on
``clk_quarter``), since the extraction couples the tie wires and the spares'
pins to the leaf wires beside them. Setup at SS lost 0.03 ps for the same
reason. The stock-class DRC markers, which the sign-off command does not
judge, rose by 99 with the tie wiring.

Own and hand-off checks
-----------------------

On run 56's database, ``make spares-check-floorplan spares-clock-report
spares-inner-checks spares-handoff-checks spares-trial-timing``:

.. code-block:: text

   PASS spares reach: 0 of 36966 base cells beyond 20 um of every cell of any complete group;
        worst 19.37 um, u_export\/phy_lane0\[3\]$_SDFFE_PP0P_ to spare_g13
   PASS spares keep-outs: no spare in a pin keep-out or halo; 168 spares wholly inside the
        macro channels that the map gives, 0 more overlapping a channel edge
   PASS spares ties: 1419 spare inputs on their group's tie net, each net driven by its tie
        cell alone and loading nothing else, so no spare is on a scan chain or clock net;
        no spare output has a load
   PASS scan chains: 16 chains over 7801 flops, 487 to 488 long, ... 86 spare flops off the chains
   PASS floorplan and scan
   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7801 flops, 2520 shift cycles, 86 spare flops left out
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.586 mW against 16.780 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS retire to FIFO write: 40813 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8)
   scan chain file: 16 chains, 7801 flops, 86 spare flops left out
   hand-off check: 14 passed, 827 ports
   PASS scan shift: 16 chains, 7801 flops, 2520 shift cycles, every flop read 8 times, 86 spare flops left out
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached, ... 0 DRC markers
   trial timing: model and flat agree within 2.0 ps at every port and corner

``make spares-readback-ports`` then held every port endpoint of the hand-off
views to sign-off's slack, within 0.001 ps at each corner (1,622 endpoints
at SS). The equivalence checker proved the hand-off netlist equal to the patched
RTL. The trial timing's widest port is 2.0 ps, on the ``clk_half_out`` input
setup at SS, at the tolerance as in revision 2. The read-back of the hand-off
views gives setup +20.0 ps and hold +20.2 ps
at SS, hold +4.7 ps at FF and shift hold +4.7 ps at FF, as sign-off does.
The hand-off folder holds the spare map beside the netlist, GDS, LEF,
Liberty, SPEF and constraints. The idle power counts the spares' leakage,
which the standard-cell power at full load shows as 0.001 mW.

What was not checked
--------------------

- No spare has been wired into a function.
- The spare stage's own checks hold the final DEF to revision 2's as text
  and its markers to the base's. Only the sign-off command's design rule deck
  judges the spares' own layout.
