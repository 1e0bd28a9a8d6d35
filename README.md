# Centaurus-TE

Centaurus-TE is the trace encoder of a four-core CPU cluster. Each core retires
one group of instructions per 1 GHz cycle into its own slice, which turns
branches into atoms, compresses indirect targets and exception addresses against
the last address sent, and writes the packets into 16-byte records in a
per-core FIFO of four two-clock SRAM macros. A funnel drains the four FIFOs
round-robin onto four 32-bit PHY lanes at 250 MHz (4 GB/s). Configuration is
over AXI4-Lite. The block divides its 500 MHz and 250 MHz clocks from the
1.0 GHz root itself.

This repository holds the whole implementation, hardened flat in ASAP7: RTL and
testbench, constraints for the functional and shift modes, the flow from
synthesis to GDS, the sign-off configuration, hand-off views, documents and run
records.

<img src="runs/rev3.png" alt="Placement of release 3.0, used spares and changed wiring marked" width="330">

The block, 102 x 184 um, as release 3.0 places it: four core bands from
north to south, each with its slice logic against the west pins and its four
macros in a row, and the funnel and export along the east edge. The 43 spare
groups are red, the four spares that revision 3 uses green and the 14
changed nets' wiring orange, and the panel to the east repeats the south
centre, where `te_regs` sits, at full size (`runs/rev3.png`; release 2.1's
placement is `runs/spares.png`, revision 2's `runs/revision2.png` and
release 1.3's routed layout `runs/final.png`).

## Release 3.1

Release 3.1 changes only the testbench, its two revision patches and the
documents. The design, its constraints and the four databases are release
3.0's, and make rebuilds them to the same DEFs, so the table below stands
for 3.1 as well. The bench now catches more of what the sign-off command's
mutant check draws: on revision 3, the fixed draw and six more draws
(`--seed 2` to `--seed 7`) catch 175 of 210 mutants overall and 132 of 140
in control logic, where release 3.0's bench caught 163 and 120 (run 60,
`runs/60_bench.rst`; every survivor with its reason in
`doc/verification.rst`, Release 3.1).

| Draw on revision 3 | Limit | Release 3.1 bench, run 60 | Release 3.0 bench |
|---|---|---|---|
| fixed (the sign-off draw) | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |
| `--seed 2` | the same | 21 of 30, 19 of 20 | 19 of 30, 17 of 20 |
| `--seed 3` | the same | 26 of 30, 18 of 20 | 23 of 30, 15 of 20 |
| `--seed 4` | the same | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| `--seed 5` | the same | 27 of 30, 18 of 20 | 25 of 30, 15 of 20 |
| `--seed 6` | the same | 22 of 30, 19 of 20 | 19 of 30, 16 of 20 |
| `--seed 7` | the same | 26 of 30, 19 of 20 | 25 of 30, 18 of 20 |

Release 3.1 is released as run 61, the release run of a clean clone of
`349175b` with an empty home folder (`runs/61_release.rst`): `make signoff`
rebuilt the four releases to the DEFs of runs 45, 53, 56 and 58 and gave
SIGNOFF PASS on the four configurations on the new bench, with the record
check, gate-level simulation of the new checks on both netlists and every
own and hand-off check passed, in 61 min 35 s. `.ci/run` passed in a clean
clone of `a614ab6` in 327 s. The figures of this section come from commit
`a614ab6` (runs 60 and 61); the commits after it change only documents and
records.

## Results: release 3.0

Release 3.0 is revision 3: a write to `STATUS` or `ID` is answered with
`SLVERR` and ignored, and `ID` reads version 3 (`doc/interface.rst`). It is
made on release 2.1's routed database (run 56) in metal and via layers
only, with no cell added, removed, moved or resized, fill included, so a
part on masks needs ten metal masks again: M2 to M6 and V1 to V5
(`doc/integration.rst`, Release 3.0). A scripted plan maps the change onto
four spares and three base inputs, finding the nets that it reuses by their
logic function, and a stage routes only the 14 changed nets, with every
other wire held, on M2 to M5 (`runs/58_rev3.rst`, specification, Release
3.0 metal change).

The figures below come from run 58, the revision 3 database of commit
`43e3987` (DEF MD5 `9c20cac72b5807f568c125987bc0fb75`), against run 56. The
sign-off command gives **SIGNOFF PASS** on it with 29 checks passed,
recorded in `runs/signoff.csv`, and the project's own checks and hand-off
checks pass on it. Release 3.0 is released as run 59, the release run of
a clean clone of `c9a9347` with an empty home folder
(`runs/59_release.rst`): `make signoff` rebuilt all four releases to the
DEFs of runs 45, 53, 56 and 58 and gave SIGNOFF PASS on the four
configurations side by side, with every own and hand-off check passed, in
62 min 35 s.

| Target (specification) | Limit | Release 3.0, run 58 | Release 2.1, run 56 | Source |
|---|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +20.0 ps | +20.0 ps | sign-off |
| Hold at SS, TT and FF, both modes | 0 ps | +4.7 ps (FF); +20.2 ps (SS) | the same | sign-off |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass | the same | sign-off |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | the same | sign-off |
| Skew within each domain, registers and macro clock pins | 80 ps | 32.5 / 38.8 / 4.2 ps (core / half / quarter) | 32.5 / 38.7 / 4.2 ps | `make rev3-clock-report`, `make spares-clock-report` |
| Skew at crossing register pairs | 80 ps | 66.2 ps worst | 65.5 ps worst | the same |
| Insertion delay, `clk_core` | 350 ps | 316.9 ps | the same | the same |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 371.0 / 337.4 ps | 370.9 / 337.4 ps | the same |
| Idle standard-cell power | 15% of full load | 3.49% (0.586 of 16.780 mW) | the same | `make rev3-own-checks`, `make spares-own-checks` |
| SLVT share | 28% of cells | 0% | 0% | the same |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | the same | floorplan check |
| Die area (goal) | 18,740 um2 | 18,738 um2 | 18,738 um2 | sign-off goals |
| Starting utilization | 53% | 52.9% (release 1.3's floorplan) | the same | floorplan check |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | met | sign-off and floorplan check |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 0.73%, VSS 0.68% | the same | sign-off |
| Export bandwidth, sustained (goal) | 4.0 GB/s | 4.00 GB/s | 4.00 GB/s | bench `+test=sustained` |
| Retire to FIFO write, no spill | 8 cycles | 5 to 6 cycles over 40,764 groups | 5 to 6 cycles over 40,813 groups | `make rev3-own-checks`, on the RTL |
| Coverage | 90% lines and branches | 98.5% / 96.1% | the same | sign-off |
| Mutants | 85% of 30, 70% of 20 | 86.7% / 100% | the same | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | the same | sign-off |
| Size | about 48,000 instances (estimate) | 30,421 cells at synthesis, 37,568 placed (36,966 base cells, 602 spares and ties) | 30,253 at synthesis, the same placed | sign-off, the DEF |
| Spares | about 1.5% of the placed cells in about 45 groups, every base cell within 20 um of a group | 4 of 559 used; nearest free `OR2x2` up to 37.67 um, `AO21x1` 24.85 um and `AO32x1` 22.77 um, every other kind within 20 um (reported) | 559 free, worst base cell 19.37 um from a complete group | `make rev3-check-floorplan`, `make spares-check-floorplan` |
| Metal change size (goals) | no cell added, moved, resized or removed, fill included, at most the planned 14 nets rerouted | 0 added, moved, resized or removed, 14 nets rerouted | 602 added, 0 moved, resized or removed, 43 nets rerouted (its own goals) | sign-off frozen check and goals |
| Masks changed | metal and via layers only | M2 to M6 and V1 to V5; every base layer the same | - | `make rev3-masks` |
| Power at full load | - | 68.61 mW | 68.61 mW | sign-off |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

Releases 2.1, 2.0 and 1.3 stay the bases of release 3.0, and make still
rebuilds each to its DEF and checks the DEF against its committed MD5
(`signoff/frozen_defs.md5`). Release 2.1 is revision 2 with 43 tied spare
groups: run 56, the spare database of commit `8227898` (DEF MD5
`a48e60a3266ae18c4f5a93a7e82324ae`, `runs/55_spares.rst`), released as run
57 (`runs/57_release.rst`). Release 2.0 is revision 2, which changes what a
write to `LOSTn` does (`doc/interface.rst`, Loss counts): run 53, the ECO
database of commit `1f2ef75` on release 1.3's routed database (DEF MD5
`ab4a50203cfa46c3b77877b088b9bc33`, `runs/48_revision2_eco.rst`), released
as run 54 (`runs/54_release.rst`). Release 1.3 is run 45 of commit
`69e54b4` (DEF MD5 `95709e7e892590d4077c830489100e5e`). Their figures stand
in the runs table (`runs/runs.rst`) and in their records.

## Closed and open

Closed in release 3.1:

- Sixteen checks written from the specification, each kept because it
  failed on the mutant that led to it: no pad byte, both bounds of flush
  completion, the write decode, the AXI ports in a `clk_half` reset, a
  sync group's address against `pc`, the reference after a sync, ignored
  branch fields, the sync after an odd `SYNC_PERIOD`, a trigger held over a
  disable, record age at six `CLOSE_CYCLES` values, a flush while skid
  bytes drain, `STATUS` through short core resets, a restart into an open
  record, a short core reset with the FIFO clocks gated, and, in revision
  2's bench, the write-back rule with a drop on one edge, which fails on
  release 1.3. They sit in the existing twelve runs, the power runs and the
  preamble keep their stimulus and windows, and the bench's simulated time
  grows from 117 to 133 us.
- `make mutant-proofs` proves that 13 survivors change no output, among
  them the three skid admission mutants that no run had reached since
  release 1.0: at 16-byte records the skid bound never refuses a cycle that
  the FIFO admits. Each proof states its assumptions and each set has
  controls that must fail (`tests/proofs/README.rst`).
- The revision patches apply with no fuzz and only with their committed
  SHA-256 (`eco/patches.sha256`).
- A `--record` run of each configuration on the new bench left the record
  as it was, and coverage and the fixed draws are release 3.0's. The review
  findings DR-21 to DR-25 each have a test or a run
  (`doc/design_review.rst`).

Closed in release 3.0:

- A write to `STATUS` or `ID` returns `SLVERR`, decided by the address
  alone, and `ID` reads `0x5445_0310`. The bench checks the write response
  of every register and of addresses outside the map with full, partial
  and empty strobes, in the first cycle after a `clk_half` reset, back to
  back with a read, with the ready held low while the next address is on
  the bus, and right after a `LOSTn` write-back; each new check fails on
  revision 2's RTL (`doc/verification.rst`, Revision 3). The model has 186
  tests.
- The change is made in metal and via layers only on run 56's database: a
  plan finds the nets it reuses by their function and takes four spares
  that pass the placement's pin-access test, nearest their loads. The write
  term goes into the value that `write_fire` loads, and the `ID` select into
  the `SYNC_PERIOD` term of the bit-8 read multiplexer, the only part of
  that multiplexer that carries `clk_half` signals alone, so the four
  `lost_count[n][8]` paths keep their slack to 0.7 ps (`runs/58_rev3.rst`).
- Only the 14 changed nets are routed, on M2 to M5, with every other wire
  held. Markers against held wires and a moved landing are fed back as
  blockages until the whole design has only run 56's markers and every
  rewired input lands on the old via. The final DEF keeps every other line
  of run 56's, and the metal mask list is M2 to M6 and V1 to V5.
- SIGNOFF PASS on run 58 with the record, 0 cells added, removed, moved or
  resized and 14 nets rerouted under the frozen check, every own check and
  every hand-off check, trial timing included. The path table of every
  changed net at SS and FF against run 56 has no negative slack.
- `make signoff` rebuilds releases 1.3, 2.0, 2.1 and 3.0, holds the first
  three DEFs to their committed MD5s, and signs off the four configurations
  side by side at 3, 4, 4 and 4 cores: 62 min 35 s from a clean clone in
  run 59, within the 2 h 30 min that DR-20 plans. Run 57 took 100 min 49 s
  for three parts on the previous session's machine, so the two times come
  from different hosts. `.ci/run` passed in another clean clone of
  `c9a9347` in 293 s. `signoff/pending` is empty.
- The review findings DR-16 to DR-20 each have a test or a run
  (`doc/design_review.rst`).

Closed in release 2.1:

- 43 spare groups on revision 2's routed database, placed where the logic
  is: 20 in the slice areas, 12 in the macro channels, 6 along the east
  edge, one each in `te_regs` and the clock unit and three in the strips
  between them. No spare stands in a keep-out, on a chain or on a clock
  net, and the floorplan check judges that from the spare map, failing on a
  copy with one group removed (`doc/verification.rst`, Release 2.1).
- Every base wire is held: the final DEF keeps every base line of run 53's
  as the same text, the router's markers are the base's own, and the
  sign-off command counts 43 nets rerouted, the new tie nets. Every clock
  figure is run 53's to 0.1 ps.
- SIGNOFF PASS on the spare database with the record, every own check
  (clock report, idle power with the spares' leakage, Vt mix, floorplan and
  scan, scan shift, four-state reset, FIFO latency) and the hand-off views
  with read-back, equivalence, scan shift, trial top and trial timing
  (`runs/55_spares.rst`). The plan and the DEF repeat exactly in a clean
  clone (run 57). `signoff/pending` is empty.
- `make signoff` rebuilds release 1.3, revision 2 and release 2.1 and signs
  off the three configurations side by side: 100 min 49 s from a clean
  clone in run 57, against 140 min 56 s for two configurations in run 54.

Closed in revision 2:

- A write to `LOSTn` subtracts the written value, so software that reads
  the count and writes back what it read loses no drop between the read and
  the write, nor the one in the landing cycle (`doc/interface.rst`). The
  bench checks the sum of the reads against the drops on all four cores
  under overload, the read one `clk_half` cycle behind a write, write-backs
  in and right after each domain's reset, partial strobes and, in a
  saturation bench of its own, the saturated cases; every such check fails
  on release 1.3's RTL (`runs/47_revision1_bench.rst`).
- Revision 2 is signed off: SIGNOFF PASS on run 53 with the record, every
  own check and every hand-off check, trial timing and read-back included
  (`runs/48_revision2_eco.rst`), and again in the release run of a clean
  clone (run 54). `signoff/pending` is empty.
- The ECO is a scripted stage on run 45's database: 135 changed register
  inputs and 169 new flops, 5,038 cells added and 384 removed, none of
  release 1.3's cells moved or resized, ports, pins, outline, placement and
  clock tree kept under the frozen check. Its plan and DEF repeat exactly
  in a clean clone (runs 53 and 54).
  Each slice registers its difference at the edge that samples the toggle,
  the plan's fallback, because the value's path placed at -237.5 ps without
  it (run 48).
- The review findings DR-11 to DR-15 each have a test or a run
  (`doc/design_review.rst`).

Closed in release 1.3:

- Every domain's skew and insertion and the idle power are back within run
  11's figures, with the crossing-pair trade of release 1.1 kept
  (`runs/36_idle_clock.rst`). The clock unit's enable and synchronizer
  registers on `clk_core` and `clk_half`, which are never gated, hang on
  lines of the kit's delay cells in place of the tree builder's chains of
  buffers, and each line is trimmed to its clock's mean arrival on
  extracted wires: idle power falls from 3.489% to 3.288% (run 11: 3.295%;
  cell power read to five places from the power logs). The router's own evening of the routed tree and the
  sizing of the gate behind a clock's latest pin bring `clk_core` skew from
  25.6 to 21.2 ps (run 11: 24.2) and `clk_half` skew from 43.4 to 39.3 ps
  (40.2); `clk_quarter` stays at 4.7 ps (5.8). The `clk_core` insertion
  keeps 44.8 ps under its limit and the worst crossing pair 18.4 ps under
  its own. `signoff/pending` was empty then.

Closed in release 1.2:

- The two divider registers, which start both divided clocks, take the
  kit's strongest scan flop (`CLOCK_DIVIDER_FLOP`). Both divided clocks reach
  their trees 22 ps earlier, so against release 1.1 the `clk_half` and
  `clk_quarter` insertion falls from 389.5 and 355.5 ps to 369.0 and
  337.0 ps, the worst crossing pair from 61.6 to 49.4 ps, and the balance
  needs one cell ahead of the `clk_core` tree, whose latest register is at
  311.9 ps
  (`runs/26_clock_trees.rst`). The `clk_core` insertion keeps 38.1 ps under
  its limit and the worst pair 30.6 ps under its own; `clk_quarter` insertion
  and skew are back within run 11's, and 127 hold repair cells serve the
  `clk_core` to `clk_half` paths (172 in run 11, 135 in run 24).

Closed in release 1.1:

- The AXI and sideband budgets count from `clk_half_out` at its pin, where
  the cluster launches and samples those ports, in the specification's limits
  and in the constraints (`runs/20_south_ports.rst`, `make south-ports`).
- The hand-off timing models are written by OpenROAD, the timer that
  sign-off runs, from the hand-off netlist and parasitics, and agree with
  flat timing on every figure of `make trial-timing`. The router's timer had
  made the `axi_arvalid` model 12.9 ps pessimistic by taking three inputs of
  one cell on a shared net as switching together
  (`runs/19_timing_models.rst`). The hand-off mode constraints come one file
  a corner, resolved by OpenSTA as sign-off resolves them (`make
  readback-ports`).
- The balance ahead of the `clk_core` tree trades its insertion delay against
  the worst crossing pair from estimates that count the falling-edge
  registers, corrected by what routing moved them in earlier runs
  (`runs/24_clock_balance.rst`).
- The DRC deck's `V6.M7.AUX.2` and `V7.M8.AUX.2` markers are all cuts of the
  supply via arrays between straps, the via rule that stock blocks break on
  their own grids, and none sits on a signal via (`runs/18_drc_markers.rst`,
  `make drc-markers`).

Closed in earlier releases:

- The full design (four slices, 16 macros, every unit of the plan) from RTL to
  a routed, filled, merged GDS, signed off in both modes at every corner.
- Every finding of the design review and of the second review has a test or a
  run (`doc/design_review.rst`).
- Hold is repaired to 10 ps inside the block and 20 ps on the port paths
  (`runs/11_hold_repair.rst`); the macro read clocks meet the `clk_half`
  registers (`runs/12_read_clocks.rst`); the power grid is placed from the
  macro columns (`runs/13_power_grid.rst`); retire to FIFO write is measured
  on every RTL bench run (`runs/14_fifo_latency.rst`).
- Hand-off views (GDS, LEF abstract with a lane at every pin, Liberty per
  corner with the forwarded clocks, SPEF, netlist, constraints of both modes,
  pin order, scan chain file) from `make handoff`, with the read-back,
  equivalence with the RTL, the scan shift through the hand-off netlist and
  a trial top that routes every pin of the abstract
  (`runs/15_handoff_timing.rst`, `runs/16_trial_top.rst`).

Open:

- Release 3.0 routes each changed net whole. Four of them had old wiring
  on M5 and M6, so M6 and V5 change where that wiring is taken away, and
  the mask list holds ten masks where a stage that kept the old wiring of
  the nets that only gain a load, and routed a branch to the new pin,
  could have left M6 and V5 alone.
- The spares that revision 3 uses came from `te_regs`'s group and the one
  in the channel north of it. A base cell now lies up to 37.67 um from a
  free `OR2x2`, 24.85 um from a free `AO21x1` and 22.77 um from a free
  `AO32x1`, in a straight line between cell centres; every other kind stays
  within 20 um. The floorplan check reports these figures and does not
  judge them.
- `te_regs`'s own `AO32x1` fails the pin-access test on its output, so the
  spare placement's test, which covered only the tied pins, left at least
  one spare unusable. The other used spares passed.
- The routing session does not check end-of-line rules against held wiring,
  so the stage checks the whole design after each round and feeds the
  markers back as blockages. Run 58 needed four rounds and 18 blockages.
- With no clock net changed, the worst crossing pair moved by 0.7 ps and
  the `clk_half` insertion by 0.1 ps, from the extraction's coupling to the
  new wires beside the leaf wires.
- A known fault, found by a new check (DR-23): a `clk_core` reset whose
  pin is low for one cycle with no `clk_half` edge inside resets the slices
  and the FIFO write sides but not the read sides, the funnel or the
  export, so stale records leave on the lanes. The specification asks for
  every FIFO to be emptied on both sides and gives no minimum reset length
  after power-on. It shows on releases 1.3 to 3.0, and `make known-faults`
  reports the miss outside the sign-off bench. A later revision must
  stretch such a reset or state a minimum length.
- Two of the seven mutant draws on revision 3 stay below the overall bar:
  `--seed 2` at 21 and `--seed 6` at 22 of 30. Of the 42 survivors of the
  seven draws, 14 are long counters of the loss count (32,767 to about
  2^32 drops), 13 are proved to change no output by our own checks but not
  by the sign-off command's, and 15 have no proof: two rest on an
  assumption checked to 50 steps only, four on skid states that a bounded
  check to depth 40 does not reach while the inductive proof stayed
  undecided, three clock requests that move a record by one beat within
  the specification's bounds, a flush done within a beat, four with no
  output or input found by reasoning, and one that changes only which
  groups drop at a full FIFO, which the bench does not predict
  (`doc/verification.rst`, Release 3.1).
- One mutant that release 3.0's bench caught only by the timing of a
  `STATUS` poll (seed 6, 16) survives the new bench. The drain check of
  the bench is sensitive to that timing.
- The spare stages hold the final DEF to the base's as text and their router
  markers to the base's. Only the sign-off command's design rule deck judges
  the spares' own layout and release 3.0's new wiring, and its stock-class markers, which it does not
  judge, rose from 38,445 to 38,544 with the tie wiring. The extraction
  couples the tie wires to the leaf wires beside them, so 802 of 7,833 clock
  sinks moved by up to 0.12 ps and setup at SS by 0.03 ps.
- The comment on the south budgets in `constraints/func.sdc` quoted
  release 1.1's lead of `clk_half_out` (100 to 160 ps after the mean
  `clk_half` register clock) until commit `35a3963`. That commit came after
  run 45's commit `69e54b4`, so the constraints that release 1.3 was signed
  off with still carry the old comment. Every later run, and make from any
  later commit, reads the corrected one, and the DEFs are the same.
- Four mutants of revision 2 survive: one acts only when a count has bit 29
  set, 2^29 drops away, and three are release 1.3's skid admission
  survivors. The check passes at 26 of 30 after three rounds of bench work
  (`runs/47_revision1_bench.rst`). Release 3.1 proves that the three skid
  survivors change no output at 16-byte records (`make mutant-proofs`), so
  the skid bound stays unchecked by any output there.
- The ECO routes every signal net again, because routing only the touched
  nets did not converge (run 48). The clock nets are routed again too, so
  `clk_core` skew grew from 21.2 to 32.5 ps and its insertion delay from
  305.2 to 316.9 ps, within their limits. Release 1.3's routed evening of
  the tree moves tree cells, which the frozen check keeps.
- The function match of base nets in the ECO rests on random simulation;
  the sign-off equivalence checks prove the result as a whole.
- The saturated loss count is checked only by a bench that forces the count
  and by the model's tests, not by the sign-off command's benches.

- In release 1.3, two of run 11's figures are met by a narrow margin: idle
  power 3.288% against 3.295% (0.53872 of 16.38563 mW against 0.53478 of
  16.23168 mW), and `clk_half` skew 39.3 ps against 40.2. Both rest on the
  trim of the delay lines and on the router's evening, which is the
  router's own step and a black box to the flow (`runs/36_idle_clock.rst`).
  Revision 2 takes idle power to 3.49% (0.585 of 16.779 mW), well within
  its 15% limit. Its 33 new registers in `te_regs` sit on the free-running
  `clk_half`, and its clock nets were routed again; the rise has not been
  split between the two.
- Hold at FF is +4.7 ps in both modes in revision 2 and +4.8 ps in release
  1.3, 1.5 ps less than in run 28. The
  evening of the routed tree moves leaf clocks after hold was repaired on
  the estimate, and hold is repaired again after routing to 5 ps only: the
  full 10 and 20 ps there put hold cells on retire port paths, which switch
  in the idle window, and raised idle power to 3.54% (run 40).
- The forwarded clocks leave the divided trees at a leaf by the port's edge
  and run to a buffer at the die centre and back to their pins
  (`doc/specification.rst`, Clock tree). The constraints and sign-off time
  the ports against these edges as built; the round trip costs wire and
  idle power.
- The balance's routing corrections rest on five runs of one floorplan.
- OpenROAD's model writer gives `clk_core` no minimum-period or pulse-width
  arcs, so a top that reads the models does not check the block's minimum
  period. The retire-bus arcs are the writer's own and the trial top does not
  compare them. A model takes about 12 minutes a corner.
- The deck's `V5.M6.AUX.2` markers sit mostly on single V5 vias that the
  router drew (2,078 of 2,382 in run 11). Sign-off counts the rule as a stock
  class, but no stock block here draws a signal V5 to show it.
- The block is 43% below the 48,000-instance estimate at every record width
  (run 01: 27,160 cells at synthesis; run 45: 32,312 placed). It is not
  padded.
- Five mutants of release 1.3 survive that no legal input reaches (run 08).
- Every simulation is zero-delay. A `clk_half` or `clk_quarter` register there
  sees a `clk_core` register's new value at a shared edge, where the hardware
  sees the old one. The design tolerates either.
- The retire to FIFO write measurement runs on the RTL only, since the
  sign-off bench builds RTL and netlists from the same files.
- The abstract has been read by one router only, and the timing models by
  OpenSTA only.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the function checks of the sign-off command
(design, bench and mutants), the flow through placement, equivalence of the
placed netlist with the RTL, the floorplan and scan check, and the sign-off
command's early run on the placed design. For revision 2 it applies the
patches of `eco/`, runs the patched model's tests, the lock, design and bench
checks of `signoff/centaurus_te_eco.toml` and the saturation bench. For
revision 3 it applies the patches of `eco/rev3/` to a copy of revision 2's
tree, runs that model's tests and the lock, design and bench checks of
`signoff/centaurus_te_rev3.toml`.

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/centaurus_te.v` |
| `make place` | floorplan, power grid, scan swap, placement and scan stitching |
| `make route` | clock tree, shift-mode hold, routing, ECO, GDS, picture and clock report |
| `make own-checks` | scan shift, four-state reset, idle power ratio, Vt mix, floorplan check, clock report and retire to FIFO write latency |
| `make handoff` | hand-off views in `build/handoff/`, with their check |
| `make handoff-readback` | the hand-off views timed again in OpenSTA, each corner and mode |
| `make handoff-equiv` | equivalence of the hand-off netlist with the RTL |
| `make handoff-scan` | scan shift through every chain of the hand-off netlist by its chain file |
| `make trial-top` | a small top routed against the abstract |
| `make trial-timing` | the timing models at a trial top against flat timing, port by port |
| `make signoff` | the layouts of releases 1.3, 2.0, 2.1 and 3.0 in turn, the DEFs of runs 45, 53 and 56 against their committed MD5s, then the four sign-off runs side by side at 3, 4, 4 and 4 cores, each with its own checks, hand-off views, read-back, equivalence, scan shift and trial top, trial timing for releases 2.1 and 3.0 and the mask list of 3.0; logs in `build/release` |
| `make hold-classes`, `make cluster-hold`, `make ir-layers` | hold repair cells by path class, hold under a cluster clock, IR drop by layer |
| `make south-ports`, `make drc-markers` | worst slack of each AXI and sideband group per corner, the supply via DRC markers by the cut they sit on |
| `make readback-ports` | every port endpoint timed again from the hand-off views against sign-off's slack, at each corner |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make eco-tree`, `make eco-synth` | the frozen sources with the patches of `eco/` applied in `build/eco/tree`, and their synthesis by the same script |
| `make eco-route` | the ECO of revision 2 on release 1.3's routed database: plan, placement, routing, both modes' repair, fill, GDS and picture in `build/eco/pnr` |
| `make eco-checks` | the own checks, hand-off views and their checks on the revision 2 database, in `build/eco` |
| `make eco-signoff` | the ECO, its frozen table held to the committed one, the sign-off run of revision 2 and `eco-checks` |
| `make eco-function`, `make eco-saturation` | the lock, design and bench checks of revision 2; the saturation bench |
| `make spares-route` | the spare stage of release 2.1 on revision 2's routed database: plan, DEF edit, tie-net routing with every base wire held, final database, held-wiring and marker checks, spare map, GDS and picture in `build/spares/pnr` |
| `make spares-checks` | the own checks, floorplan check with the spare map, clock report, hand-off views and their checks on the release 2.1 database, in `build/spares` |
| `make spares-signoff` | the spare stage, its frozen table held to the committed one, the sign-off run of release 2.1 and `spares-checks` |
| `make rev3-tree`, `make rev3-synth` | revision 2's patched tree with the patches of `eco/rev3/` applied in `build/rev3/tree`, and its synthesis by the same script |
| `make rev3-route` | the metal-only stage of release 3.0 on release 2.1's database: plan, DEF edit, changed nets routed in rounds with every other wire held, final database, held-wiring, marker and landing checks, spare map, GDS and picture in `build/rev3/pnr` |
| `make rev3-checks` | the own checks, floorplan check with the used spares, clock report, hand-off views and their checks on the release 3.0 database, in `build/rev3` |
| `make rev3-signoff` | the stage, the held-layer and goal check of its configuration, the sign-off run of release 3.0 and `rev3-checks` |
| `make rev3-masks` | release 3.0's GDS against release 2.1's, layer by layer: the metal mask list |
| `make rev3-changed-paths`, `make rev3-lost-paths` | the worst path through each changed net, and the `lost_count[n][8]` paths, at SS and FF against release 2.1 |
| `make rev3-function`, `make rev3-test-model` | the lock, design and bench checks of revision 3; its model's tests |
| `make mutant-proofs` | our own formal checks that 13 surviving mutants change no output, each set with controls that must fail, in `build/proofs` |
| `make known-faults` | the bench checks that found a fault of the released designs, run outside the sign-off bench on releases 1.3 and 3.0; fails while a fault shows |
| `make eco-write-back-path` | setup at SS and hold at FF of the paths that revision 2 added, from its hand-off views |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed in
  `tools/README.rst` with their versions and the step each one runs.
- OpenROAD (timing reports, parasitics, timing models, pictures), OpenSTA, KLayout (GDS
  merge), Verilator (the sign-off command's bench runs), Python 3 with pytest,
  and SymbiYosys with Yosys, ABC and yices for `make mutant-proofs`.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the specification and plan (units, pipeline,
  packet and record formats, clocks, resets, modes, floorplan, power grid,
  clock tree, timing budgets).
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs and the own checks.
- `doc/integration.rst`: integration notes for the cluster.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that
  decided something.
