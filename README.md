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

<img src="runs/final.png" alt="Routed layout of centaurus_te" width="220">

The routed block, 102 x 184 um: four core bands from north to south, each with
its slice logic against the west pins and its four macros in a row, and the
funnel and export along the east edge.

## Results: release 1.3

This is release 1.3. Its figures come from the routed database of commit
`69e54b4` (run 45, `runs/36_idle_clock.rst`), which differs from release
1.2 (run 28, commit `49a47d1`) in the clock tree and the steps after
routing: the clock unit's never-gated registers hang on lines of delay cells,
the routed tree is evened by the router's own step, the gate behind a
clock's latest pin is sized up, and hold is repaired again after routing.
Later commits change the documents, the run records and two comments in the
flow and the constraints, and the clean clone below rebuilt the same DEF. The database gives **SIGNOFF PASS** from the sign-off
command with both goals, the figures are recorded in `runs/signoff.csv`, and
the project's own checks and every hand-off check pass on it. `make signoff`
in a clean clone of commit `35a3963`, with an empty home folder, rebuilt the
same database to the same DEF (MD5 `95709e7e892590d4077c830489100e5e`) and
gave the same verdict and figures in 66 minutes (`runs/46_release.rst`).
Every figure below is from run 45 unless the row names another run.
Releases 1.0 (run 11), 1.1 (run 24) and 1.2 (run 28) stay in the runs table.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +79.6 ps | sign-off, run 45 |
| Hold at SS, TT and FF, both modes | 0 ps | +4.8 ps (func and shift, FF); +19.3 ps (func, SS) | sign-off, run 45 |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass; AXI and sideband budgets against `clk_half_out` at its pin | sign-off, run 45 |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | sign-off, run 45 |
| Skew within each domain, registers and macro clock pins | 80 ps | 21.2 / 39.3 / 4.7 ps (core / half / quarter) | `make clock-report`, run 45 |
| Skew at crossing register pairs | 80 ps | 61.6 ps worst | `make clock-report`, run 45 |
| Insertion delay, `clk_core` | 350 ps | 305.2 ps | `make clock-report`, run 45 |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 370.4 / 336.7 ps | `make clock-report`, run 45 |
| Idle standard-cell power | 15% of full load | 3.29% (0.539 of 16.386 mW) | `make power-ratio`, run 45 |
| SLVT share | 28% of cells | 0% | `make vt-mix`, run 45 |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | `make check-floorplan`, run 45 |
| Die area (goal) | 18,740 um2 | 18,738 um2 | sign-off goals, run 45 |
| Starting utilization | 53% | 52.9% | `make check-floorplan`, run 45 |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | sign-off and floorplan check, run 45 |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 0.73%, VSS 0.68% | sign-off, run 45 |
| Export bandwidth, sustained (goal) | 4.0 GB/s | 4.00 GB/s | bench `+test=sustained`, run 45 |
| Retire to FIFO write, no spill | 8 cycles | 5 to 6 cycles over 37,384 groups | `make fifo-latency` on the RTL |
| Coverage | 90% lines and branches | 98.6% / 95.8% | sign-off, run 45 |
| Mutants | 85% of 30, 70% of 20 | 86.7% / 95% | sign-off, run 45 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | sign-off, run 45 |
| Size | about 48,000 instances (estimate) | 27,054 cells at synthesis, 32,312 placed | sign-off, run 45 |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

## Closed and open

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
  its own. `signoff/pending` is empty.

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

- Two of run 11's figures are met by a narrow margin: idle power 3.288%
  against 3.295% (0.53872 of 16.38563 mW against 0.53478 of 16.23168 mW),
  and `clk_half` skew 39.3 ps against 40.2. Both rest on the trim of the
  delay lines and on the router's evening, which is the router's own step
  and a black box to the flow (`runs/36_idle_clock.rst`).
- Hold at FF is +4.8 ps in both modes, 1.5 ps less than in run 28. The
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
- Five mutants survive that no legal input reaches (run 08).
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
command's early run on the placed design.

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
| `make signoff` | everything to GDS, the whole sign-off run, the own checks, the hand-off views, their read-back, equivalence and scan shift |
| `make hold-classes`, `make cluster-hold`, `make ir-layers` | hold repair cells by path class, hold under a cluster clock, IR drop by layer |
| `make south-ports`, `make drc-markers` | worst slack of each AXI and sideband group per corner, the supply via DRC markers by the cut they sit on |
| `make readback-ports` | every port endpoint timed again from the hand-off views against sign-off's slack, at each corner |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed in
  `tools/README.rst` with their versions and the step each one runs.
- OpenROAD (timing reports, parasitics, timing models, pictures), OpenSTA, KLayout (GDS
  merge), Verilator (the sign-off command's bench runs), Python 3 with pytest.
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
