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

## Results: release 1.2

This is release 1.2. Its figures come from the routed database of commit
`49a47d1` (run 28, `runs/26_clock_trees.rst`), which differs from release
1.1 (run 24, commit `9dc411a`) only in the cells of the two divider
registers; later commits change the documents and run records, and no input
of the routed database. The database gives **SIGNOFF PASS** from the
sign-off command with both goals, the figures are recorded in
`runs/signoff.csv`, and the project's own checks and every hand-off check
pass on it. `make signoff` in a clean clone of commit `4047fd8`, with an
empty home folder, rebuilt the same database to the same DEF and gave the
same verdict and figures in 68 minutes (`runs/35_release.rst`). Every figure
below is from run 28
unless the row names another run. Releases 1.0 (run 11) and 1.1 (run 24)
stay in the runs table.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +76.4 ps | sign-off, run 28 |
| Hold at SS, TT and FF, both modes | 0 ps | +6.3 ps (func and shift, FF); +16.4 ps (func, SS) | sign-off, run 28 |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass; AXI and sideband budgets against `clk_half_out` at its pin | sign-off, run 28 |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | sign-off, run 28 |
| Skew within each domain, registers and macro clock pins | 80 ps | 25.6 / 43.4 / 5.0 ps (core / half / quarter) | `make clock-report`, run 28 |
| Skew at crossing register pairs | 80 ps | 49.4 ps worst | `make clock-report`, run 28 |
| Insertion delay, `clk_core` | 350 ps | 311.9 ps | `make clock-report`, run 28 |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 369.0 / 337.0 ps | `make clock-report`, run 28 |
| Idle standard-cell power | 15% of full load | 3.5% (0.571 of 16.367 mW) | `make power-ratio`, run 28 |
| SLVT share | 28% of cells | 0% | `make vt-mix`, run 28 |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | `make check-floorplan`, run 28 |
| Die area (goal) | 18,740 um2 | 18,738 um2 | sign-off goals, run 28 |
| Starting utilization | 53% | 52.9% | `make check-floorplan`, run 28 |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | sign-off and floorplan check, run 28 |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 0.73%, VSS 0.68% | sign-off, run 28 |
| Export bandwidth, sustained (goal) | 4.0 GB/s | 4.00 GB/s | bench `+test=sustained`, run 28 |
| Retire to FIFO write, no spill | 8 cycles | 5 to 6 cycles over 37,384 groups | `make fifo-latency` on the RTL |
| Coverage | 90% lines and branches | 98.6% / 95.8% | sign-off, run 28 |
| Mutants | 85% of 30, 70% of 20 | 86.7% / 95% | sign-off, run 28 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | sign-off, run 28 |
| Size | about 48,000 instances (estimate) | 27,054 cells at synthesis, 32,106 placed | sign-off, run 28 |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

## Closed and open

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

- Three figures stay beyond run 11's, each far within its limit, and stand
  as rows of `signoff/pending`: `clk_core` skew 25.6 ps (24.2 in run 11),
  `clk_half` skew 43.4 ps (40.2), and idle power 3.49% (3.30%). Tree
  evening, trees built without the data paths and a tighter tree skew bound
  (runs 26 to 33), and moves of the root-gate branches on the estimate (run
  34) each met one of them only by widening another
  (`runs/26_clock_trees.rst`).
- Hold at FF is +6.3 ps in both modes, 2.0 ps less than in run 24; the flow
  repairs to 10 ps on its estimate.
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
  (run 01: 27,160 cells at synthesis; run 28: 32,106 placed). It is not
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
