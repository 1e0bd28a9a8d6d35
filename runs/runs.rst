Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C, 5% derates), hold at the worst corner. Setup before the
clock tree is with ideal clocks. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 width
     - ``2952212``
     - synthesis
     - -56 (synthesis estimate)
     - not read
     - not read
     - none
     - none
     - 3,950
   * - 02 first placement
     - ``d959479``
     - placement
     - +100.6
     - 0
     - -7.6 (before the tree)
     - 0 (trial route)
     - none
     - 4,507
   * - 03 clock tree
     - ``121260f``
     - clock tree
     - +57.7
     - 0
     - met
     - none
     - none
     - not read
   * - 04 routing
     - ``c889135``
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 5,206, then 0
     - not read
   * - 05 shift hold
     - ``4f8fc27``
     - detailed route
     - +85.9 (sign-off timing)
     - 0
     - -119 (shift), then -13
     - 0
     - 0
     - not read
   * - 06 first sign-off
     - ``4f8fc27``
     - sign-off, 21 passed
     - +73.3
     - 0
     - +7.2
     - 0
     - 0
     - 5,044
   * - 07 sign-off
     - ``a5eb3ba``
     - sign-off, 27 passed
     - +66.2
     - 0
     - +7.2
     - 0
     - 0
     - 5,047
   * - 09 sign-off pass
     - ``0f78d50``
     - SIGNOFF PASS
     - +71.3
     - 0
     - +5.9
     - 0
     - 0
     - 5,043
   * - 10 hold margin
     - ``22e2cd3``
     - SIGNOFF PASS
     - +73.0
     - 0
     - +11.9
     - 0
     - 0
     - 5,321
   * - 11 closure (records 11 to 16)
     - ``210e400``
     - SIGNOFF PASS
     - +57.3
     - 0
     - +6.5
     - 0
     - 0
     - 5,015
   * - 17 release 1.0, clean clone
     - ``7a6a7e5``
     - SIGNOFF PASS, same DEF as 11
     - +57.3
     - 0
     - +6.5
     - 0
     - 0
     - 5,015
   * - 20 south ports, balance limit 337 ps
     - ``a092c1d``
     - sign-off, 28 passed, record failed (new figures)
     - +81.2
     - 0
     - +8.4
     - 0
     - 0
     - 5,034
   * - 21 lane strip (record 24)
     - ``e673479``
     - sign-off, placement failed (170 cells outside their region)
     - +98.8
     - 0
     - +8.4
     - 0
     - 0
     - 5,058
   * - 22 funnel split round the lanes, trial
     - not committed
     - detailed route, clock report
     - +77.7 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 23 margin balance, rising-edge estimate, trial
     - not committed
     - detailed route, clock report
     - +76.2 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 24 release 1.1 (records 20 and 24)
     - ``9dc411a``
     - SIGNOFF PASS
     - +84.3
     - 0
     - +8.3
     - 0
     - 0
     - 5,027
   * - 25 release 1.1, clean clone
     - ``b4c625a``
     - SIGNOFF PASS, same DEF as 24
     - +84.3
     - 0
     - +8.3
     - 0
     - 0
     - 5,027
   * - 26 tree evening after the tree, trial
     - not committed
     - detailed route, clock report, idle power
     - +75.9 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 27 tree evening before the macro gates, trial
     - not committed
     - detailed route, clock report
     - +75.6 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 28 divider registers on SDFHx4 (record 26)
     - ``49a47d1``
     - SIGNOFF PASS
     - +76.4
     - 0
     - +6.3
     - 0
     - 0
     - 5,028
   * - 29 divider cells and tree evening, trial
     - not committed
     - detailed route, clock report, idle power
     - +74.4 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 30 divider cells, tree without data paths, trial
     - not committed
     - detailed route, clock report, idle power
     - +68.5 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 31 as 30 with tree evening, trial
     - not committed
     - detailed route, clock report, idle power
     - +57.9 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 32 as 30 with a 20 ps tree skew bound, trial
     - not committed
     - detailed route, clock report, idle power
     - +69.1 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 33 divider cells, 25 ps tree skew bound, trial
     - not committed
     - detailed route, clock report, idle power
     - +69.1 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 34 divider cells, branch moves on the estimate, trial
     - not committed
     - detailed route, clock report
     - +68.0 (flow report)
     - 0
     - not read
     - 0
     - not read
     - not read
   * - 35 release 1.2, clean clone
     - ``4047fd8``
     - SIGNOFF PASS, same DEF as 28
     - +76.4
     - 0
     - +6.3
     - 0
     - 0
     - 5,028
   * - 36 routed tree evening, trial
     - not committed
     - detailed route, clock report, idle power, sign-off slack
     - +65.1 (flow report)
     - 0
     - +1.1 (sign-off slack only)
     - 0
     - 0
     - not read
   * - 37 tree without data paths and routed evening, trial
     - not committed
     - detailed route, clock report, idle power
     - +68.8 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 38 as 36 with delay cells offered to the tree builder, trial
     - not committed
     - detailed route, clock report, idle power
     - +65.1 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 39 delay lines on all three clocks, trial
     - not committed
     - detailed route; clock report failed
     - +70.5 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 40 delay lines on rising-edge registers, trimmed, trial
     - not committed
     - detailed route, clock report, idle power
     - +69.5 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 41 as 40 with lines after the balance, trial
     - not committed
     - detailed route, clock report, idle power
     - +70.7 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 42 as 36 with hold repaired after the evening, trial
     - not committed
     - detailed route, clock report, idle power, sign-off slack
     - +65.0 (flow report)
     - 0
     - +4.7 (sign-off slack only)
     - 0
     - 0
     - not read
   * - 43 lines on the tree as built, trimmed, evening, trial
     - not committed
     - detailed route, clock report, idle power
     - +72.4 (flow report)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 44 as 43 with late gate sizing, trial
     - not committed
     - detailed route, clock report, idle power, sign-off slack
     - +72.4 (flow report)
     - 0
     - +4.8 (sign-off slack only)
     - 0
     - 0
     - not read
   * - 45 release 1.3 (record 36): delay lines, routed evening, late gate sizing
     - ``69e54b4``
     - SIGNOFF PASS, same DEF as 44
     - +79.6
     - 0
     - +4.8
     - 0
     - 0
     - 5,040
   * - 46 release 1.3, clean clone
     - ``35a3963``
     - SIGNOFF PASS, same DEF as 45
     - +79.6
     - 0
     - +4.8
     - 0
     - 0
     - 5,040
   * - 47 revision 2 benches on release 1.3's RTL (record 47)
     - ``23db6e2``
     - RTL simulation: every run fails on release 1.3, passes on revision 2
     - not run
     - not run
     - not run
     - none
     - none
     - none
   * - 48 revision 2 ECO, value straight into the count (record 48)
     - trial
     - routed, sign-off run: slack, slew, port buffers fail
     - -98.9 (sign-off)
     - -1,396 (sign-off)
     - +4.8 (flow)
     - 0
     - 0
     - 5,420.8
   * - 49 revision 2 ECO, difference registered in each slice (record 48)
     - trials
     - placement; routed with keep on all trees
     - -190.7 (flow, routed)
     - -16,927 (flow)
     - +4.5 (flow)
     - 0
     - not run
     - not read
   * - 50 revision 2 ECO, cones at their registers (record 48)
     - trials
     - routed with keep on one tree; two routes left 1,481 and 1,330 violations
     - -336.8 (flow, ``clk_half``)
     - -5,764 (flow)
     - +4.5 (flow)
     - 0
     - not run
     - not read
   * - 51 revision 2 ECO (record 48)
     - ``7d932b7``
     - SIGNOFF OPEN (mutants 25 of 30)
     - +22.5
     - 0
     - +4.7
     - 0
     - 0
     - 5,524.3
   * - 52 release run of ``7d932b7``, clean clone (record 52)
     - ``7d932b7``
     - release 1.3: SIGNOFF PASS, same DEF as 45; ECO: another DEF, stopped at the frozen table
     - +79.6 (release 1.3)
     - 0
     - +4.8 (release 1.3)
     - 0
     - 0
     - 5,040
   * - 53 revision 2 ECO, plan in name order (record 48), release 2.0
     - ``1f2ef75``
     - SIGNOFF PASS, same DEF in a clean clone of ``9ddc415``
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 5,517.8
   * - 54 release run of ``5062aee``, clean clone (record 54), release 2.0
     - ``5062aee``
     - release 1.3 and revision 2: SIGNOFF PASS, same DEFs as 45 and 53, every own and hand-off check passed
     - +79.6 / +20.0
     - 0
     - +4.8 / +4.7
     - 0
     - 0
     - 5,040.3 / 5,517.8
   * - 55 release 2.1 spare stage, first plan (record 55)
     - ``7ed14aa``
     - every sign-off check passed but the record, which had no row yet; no group in ``te_regs`` or the clock unit
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 5,596.1
   * - 56 release 2.1 spare stage (record 55), release 2.1
     - ``8227898``
     - SIGNOFF PASS with ``--record``, every own and hand-off check passed
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 5,596.1
   * - 57 release run of ``4df23a2``, clean clone (record 57), release 2.1
     - ``4df23a2``
     - release 1.3, revision 2 and release 2.1: SIGNOFF PASS, same DEFs as 45, 53 and 56, every own and hand-off check passed, 100 min 49 s
     - +79.6 / +20.0 / +20.0
     - 0
     - +4.8 / +4.7 / +4.7
     - 0
     - 0
     - 5,040.3 / 5,517.8 / 5,596.1
   * - 58 release 3.0 metal-only stage (record 58), release 3.0
     - ``43e3987``
     - revision 3 in metal only on run 56: 4 spares used, 14 nets rerouted on M2 to M5, SIGNOFF PASS, every own and hand-off check passed
     - +20.0
     - 0
     - +4.7
     - 0
     - 0
     - 5,596.1
   * - 59 release run of ``c9a9347``, clean clone (record 59), release 3.0
     - ``c9a9347``
     - release 1.3, revision 2, release 2.1 and release 3.0: SIGNOFF PASS, same DEFs as 45, 53, 56 and 58, every own and hand-off check passed, 62 min 35 s
     - +79.6 / +20.0 / +20.0 / +20.0
     - 0
     - +4.8 / +4.7 / +4.7 / +4.7
     - 0
     - 0
     - 5,040.3 / 5,517.8 / 5,596.1 / 5,596.1
   * - 60 release 3.1 bench (record 60)
     - ``621ce4a``
     - bench only: seven mutant draws on revision 3 before and after (163 to 175 of 210, 120 to 132 of 140), design and bench of every configuration, gate-level and mutant checks of release 1.3 timed, ``--record`` of each configuration with the record unchanged
     - -
     - -
     - -
     - -
     - -
     - -
   * - 61 release run of ``349175b``, clean clone (record 61), release 3.1
     - ``349175b``
     - release 1.3, revision 2, release 2.1 and release 3.0 on the release 3.1 bench: SIGNOFF PASS, same DEFs as 45, 53, 56 and 58, every own and hand-off check passed, 61 min 35 s
     - +79.6 / +20.0 / +20.0 / +20.0
     - 0
     - +4.8 / +4.7 / +4.7 / +4.7
     - 0
     - 0
     - 5,040.3 / 5,517.8 / 5,596.1 / 5,596.1
   * - 62 revision 4 (record 62)
     - ``2bdc707``
     - revision 4 laid out anew in release 1.3's outline, with the spare stage: every check but mutants (25 of 30, pending), SIGNOFF OPEN with the record
     - +59.4
     - 0
     - +4.6
     - 0
     - 0
     - 5,488.3
   * - 63 release run of ``dd9a628``, clean clone (record 63), revision 4
     - ``dd9a628``
     - revision 4 layout and spare stage to run 62's DEFs, SIGNOFF OPEN (mutants pending, record passed), every own and hand-off check passed, 36 min 25 s
     - +59.4
     - 0
     - +4.6
     - 0
     - 0
     - 5,488.3

``runs/signoff.csv`` is generated: the sign-off command writes it when run
with ``--record`` (on runs 45, 53, 56 and 58, one configuration each, and on run 60 for the function checks of all four, which left it unchanged), and its record check holds later runs to
it. Records 11 to 16 each take one part of the work on run 11's database: hold
repair by path class, the macro read clocks, the power grid, the retire to
FIFO write latency on the RTL, the hand-off timing and the trial top.
Records 18 and 19 also read run 11's database: the DRC marker classes and the
timing models written by OpenROAD. Run 08 is the mutant work on the bench
alone. Runs 22, 23, 26, 27, 29 to 34 and 36 to 44 were trials of files
that were changed again or dropped before a commit, and their figures come
from the flow's own reports and, where the row says so, from the sign-off
command's slack check alone; records 26 and 36 give their clock figures. DRC counts are the markers that the
sign-off command judges. The ASAP7 deck also reports markers in 14 to 15
rules that stock blocks break too (about 18,000 in run 09, 30,260 in run 11
29,886 in run 24, 29,814 in run 28 and 29,900 in run 45 on the windows that the deck drew), which are not
judged (record 18).
