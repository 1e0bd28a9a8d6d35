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

## Results: release 1.0

This is release 1.0. Its figures come from the routed database of commit
`210e400` (run 11, `runs/11_hold_repair.rst` to `runs/16_trial_top.rst`);
no later commit changes an input of the flow.
The database gives **SIGNOFF PASS** from the sign-off command, and the
project's own checks pass on it. `make signoff` in a clean clone of commit
`7a6a7e5`, with an empty home folder, rebuilt the same database to the same
DEF and gave the same verdict and figures in 28 minutes
(`runs/17_release.rst`). Every figure below is from run 11 unless the row
names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +57.3 ps | sign-off, run 11 |
| Hold at SS, TT and FF, both modes | 0 ps | +6.5 ps (func and shift, FF); +14.9 ps (func, SS) | sign-off, run 11 |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass | sign-off, run 11 |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | sign-off, run 11 |
| Skew within each domain, registers and macro clock pins | 80 ps | 24.2 / 40.2 / 5.8 ps (core / half / quarter) | `make clock-report`, run 11 |
| Skew at crossing register pairs | 80 ps | 70.3 ps worst | `make clock-report`, run 11 |
| Insertion delay, `clk_core` | 350 ps | 312.1 ps | `make clock-report`, run 11 |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 390.1 / 346.9 ps | `make clock-report`, run 11 |
| Idle standard-cell power | 15% of full load | 3.3% (0.535 of 16.232 mW) | `make power-ratio`, run 11 |
| SLVT share | 28% of cells | 0% | `make vt-mix`, run 11 |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | `make check-floorplan`, run 11 |
| Die area (goal) | 18,740 um2 | 18,738 um2 | sign-off goals, run 11 |
| Starting utilization | 53% | 52.9% | `make check-floorplan`, run 11 |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | sign-off and floorplan check, run 11 |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 0.88%, VSS 0.83% | sign-off, run 11 |
| Export bandwidth, sustained (goal) | 4.0 GB/s | 4.00 GB/s | bench `+test=sustained`, run 11 |
| Retire to FIFO write, no spill | 8 cycles | 5 to 6 cycles over 37,384 groups | `make fifo-latency` on the RTL |
| Coverage | 90% lines and branches | 98.6% / 95.8% | sign-off, run 11 |
| Mutants | 85% of 30, 70% of 20 | 86.7% / 95% | sign-off, run 11 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | sign-off, run 11 |
| Size | about 48,000 instances (estimate) | 27,160 cells at synthesis, 31,964 placed | run 01, run 11 |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

## Closed and open

Closed:

- The full design (four slices, 16 macros, every unit of the plan) from RTL to
  a routed, filled, merged GDS, signed off in both modes at every corner.
- Every finding of the design review and of the second review has a test or a
  run (`doc/design_review.rst`).
- Hold is repaired to 10 ps inside the block and 20 ps on the port paths,
  which a cluster's clock moves and the paths inside do not: 2,601 repair
  cells where run 10 had 7,403 (`runs/11_hold_repair.rst`).
- The macro read clocks meet the `clk_half` registers: 40.2 ps of skew and
  390.1 ps of insertion, against 70.8 and 413.7 in run 10, and every other
  domain keeps at least run 10's margin (`runs/12_read_clocks.rst`).
- The power grid is placed from the macro columns: 0.88% on VDD and 0.83% on VSS of static drop,
  against 2.84% and 2.62% in run 10 (`runs/13_power_grid.rst`).
- Retire to FIFO write is measured on every RTL bench run, and the lane-side
  check has a derived bound of 37 cycles with 5 cycles of margin
  (`runs/14_fifo_latency.rst`).
- Hand-off views (GDS, LEF abstract with a lane at every pin, Liberty per
  corner with the forwarded clocks, SPEF, netlist, constraints of both modes,
  pin order, scan chain file) from `make handoff`. The read-back agrees with
  sign-off within 0.1 ps in both modes at every corner, the netlist is
  proved equal to the RTL, and every chain of it shifts
  (`runs/15_handoff_timing.rst`).
- A trial top routes every pin of the abstract with no DRC marker
  (`runs/16_trial_top.rst`), and the AXI and sideband outputs are held
  against `clk_half_out` at its pin, where the cluster samples them.

Open:

- `make trial-timing` fails on one port: the timing models' setup of
  `axi_arvalid` is 12.9 ps pessimistic against flat timing at SS (4.6 ps in
  hold), because the router's timer, in which the models' figures are
  measured, gives one `OA332x1` cell more delay than OpenSTA (9.5 ps on run
  10). The other 1,814 of 1,818 figures agree within 2 ps
  (`runs/15_handoff_timing.rst`).
- The specification's limits budget the AXI and sideband ports from the mean
  `clk_half` register clock, while the requirements give a divided-clock port
  its clock at the boundary, where `clk_half_out` arrives 100 to 160 ps later.
  The constraints hold the outputs against both (+75.9 ps of hold against
  `clk_half_out` at FF), and sign-off times both, but its budget check
  counts from the mean alone.
- Both items above stand in `signoff/pending` as rows of the project's own,
  with their figures.
- The block is 43% below the 48,000-instance estimate at every record width
  (run 01: 27,160 cells at synthesis, 31,964 placed in run 11). It is not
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
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed in
  `tools/README.rst` with their versions and the step each one runs.
- OpenROAD (timing reports, parasitics, pictures), OpenSTA, KLayout (GDS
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
