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
synthesis to GDS, the sign-off configuration, documents and run records.

<img src="runs/final.png" alt="Routed layout of centaurus_te" width="220">

The routed block, 102 x 184 um: four core bands from north to south, each with
its slice logic against the west pins and its four macros in a row, and the
funnel and export along the east edge.

## Results

The routed database of commit `22e2cd3` gives **SIGNOFF PASS** from the
sign-off command, and the project's own checks pass on it (run 10,
`runs/10_hold_margin.rst`). Run 10 repairs hold to a wider margin than run 09
(`runs/09_signoff_pass.rst`), which passed too; the RTL is frozen since run
09. Every figure below is from run 10 unless the row names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +73.0 ps | sign-off, run 10 |
| Hold at SS, TT and FF, both modes | 0 ps | +11.9 ps (shift, FF); +12.9 ps (func, FF) | sign-off, run 10 |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass | sign-off, run 10 |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | sign-off, run 10 |
| Skew within each domain, registers and macro clock pins | 80 ps | 26.1 / 70.8 / 5.8 ps (core / half / quarter) | `make clock-report`, run 10 |
| Skew at crossing register pairs | 80 ps | 48.7 ps worst | `make clock-report`, run 10 |
| Insertion delay, `clk_core` | 350 ps | 335.1 ps | `make clock-report`, run 10 |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 413.7 (at a macro read clock) / 347.6 ps | `make clock-report`, run 10 |
| Idle standard-cell power | 15% of full load | 3.5% (0.573 of 16.482 mW) | `make power-ratio`, run 10 |
| SLVT share | 28% of cells | 0% | `make vt-mix`, run 10 |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | `make check-floorplan`, run 10 |
| Starting utilization | 53% | 52.9% | `make check-floorplan`, run 10 |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | sign-off and floorplan check, run 10 |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 2.84%, VSS 2.62% | sign-off, run 10 |
| Export bandwidth, sustained | 4.0 GB/s | 4.00 GB/s | bench `+test=sustained`, run 10 |
| Retire to FIFO write, no spill | 8 cycles | 5 cycles (6 for held atoms) | slice pipeline; bench `+test=latency` bounds retire to lanes |
| Coverage | 90% lines and branches | 98.6% / 95.8% | sign-off, run 10 |
| Mutants | 85% of 30, 70% of 20 | 86.7% / 95% | sign-off, run 10 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | sign-off, run 10 |
| Size | about 48,000 instances (estimate) | 27,160 cells at synthesis, 36,764 placed (32,305 in run 09) | run 01, run 10 |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

## Closed and open

Closed:

- The full design (four slices, 16 macros, every unit of the plan) from RTL to
  a routed, filled, merged GDS, signed off in both modes at every corner.
- Every finding of the design review and of the second review has a test or a
  run (`doc/design_review.rst`).
- Hand-off views (GDS, LEF abstract, Liberty and SPEF per corner, netlist,
  constraints of both modes, pin order) from `make handoff`, timed again at
  each corner by `make handoff-readback` and proved equal to the RTL by
  `make handoff-equiv`, with the integration notes in `doc/integration.rst`.
- `make signoff` in a clean clone of commit `f4a7468` rebuilt run 10's
  routed database to the same DEF and gave SIGNOFF PASS with the record
  check, in 23 minutes after the CI run (`runs/10_hold_margin.rst`).

Open:

- The block is 43% smaller than the 48,000-instance estimate at every record
  width (run 01). It is not padded.
- Five mutants survive that no legal input reaches (run 08).
- The margin on the VDD drop is thin (2.84% of 3%). Fast-corner hold keeps
  +11.9 ps, bought with about 4,200 more delay cells than run 09 (run 10).
- The macro read clocks make `clk_half` the tightest domain: 70.8 ps of its
  80 ps skew and 413.7 of its 420 ps insertion (run 10).
- Every simulation is zero-delay. A `clk_half` or `clk_quarter` register there
  sees a `clk_core` register's new value at a shared edge, where the hardware
  sees the old one. The design tolerates either.
- The bench cannot see the macro write, so the 8-cycle retire to FIFO write
  bound is checked as retire to lanes within 32 cycles, which the worst group
  meets exactly (`doc/verification.rst`).
- The hand-off timing views lack the forwarded clock arcs and cover the
  functional mode only (`doc/integration.rst`).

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
| `make own-checks` | scan shift simulation, four-state reset simulation, idle power ratio, Vt mix, floorplan check and clock report |
| `make handoff` | hand-off views in `build/handoff/`, with their check |
| `make handoff-readback` | the hand-off views timed again in OpenSTA at each corner, for the integration notes |
| `make handoff-equiv` | equivalence of the hand-off netlist with the RTL |
| `make signoff` | everything to GDS, the whole sign-off run, the own checks, the hand-off views, their read-back and equivalence |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed in
  `tools/README.rst` with their versions and the step each one runs.
- OpenROAD (timing reports, parasitics, pictures), KLayout (GDS merge),
  Verilator (the sign-off command's bench runs), Python 3 with pytest.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the specification and plan (units, pipeline,
  packet and record formats, clocks, resets, modes, floorplan, clock tree,
  timing budgets).
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs and the own checks.
- `doc/integration.rst`: integration notes for the cluster.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that
  decided something.
