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

<img src="runs/rev4.png" alt="Placement of revision 4 with its spare groups" width="330">

The block, 102 x 184 um, as revision 4 places it: four core bands from north
to south, each with its slice logic against the west pins and its four macros
(blue) in a row, the funnel and export along the east edge, and the 41 spare
groups in red (`runs/rev4.png`, drawn by `make rev4-spares`).

## Revision 4

Revision 4 is the design that this repository delivers. It mends three
faults of releases 1.3 to 3.0 and takes the beat phase from the divided
clocks, and it is laid out anew:

- Every pulse on a domain reset pin that its synchronizer samples is a whole
  reset of the domain, in every phase. Inside the block `rst_any` holds a
  `clk_core` reset for three more `clk_core` cycles and a `clk_half` reset
  for one more `clk_half` cycle, so that it reaches the registers of the
  slower clocks. A one-cycle `clk_core` reset no longer leaves stale records
  on the lanes.
- `sb_flush_done` answers only a request: a `clk_half` reset that one edge
  samples, after an odd number of flushes, no longer raises it.
- Every core starts and stops capture at the second `clk_core` edge after the
  `clk_half` edge that accepts the `CTRL` write, whether its slice clock was
  running or gated.
- The funnel's beat phase comes from a `clk_quarter` toggle, so no data path
  leaves a divider register for another clock, and the divider's reset
  synchronizer is clocked beside the divider, ahead of the trees. The clock
  report judges every register pair that a data path joins.

The RTL change is `eco/rev4/rtl.patch`, applied with revision 2's and
revision 3's patches to a copy of the frozen RTL in `build/rev4/tree`. `ID`
still reads version 3, since the register map is unchanged. The layout is
release 1.3's flow on the patched netlist in release 1.3's outline, with the
release 2.1 spare stage on the routed database (`doc/specification.rst`,
Revision 4 build). The documents describe revision 4
(`doc/specification.rst`, `doc/interface.rst`).

**Revision 4 is not signed off.** The sign-off command passes every check on
run 62's database but the mutant check, whose fixed draw catches 25 of 30
against a bar of 26, and that miss stands in `signoff/pending`, so the
verdict is SIGNOFF OPEN. The five survivors are of the kinds that left
revision 2 at 25 of 30, and the one that revision 2's bench caught only
through the capture fault that revision 4 mends now changes no output that
we know of (see Open).

The figures below come from run 62, the database of commit `2bdc707`
(spare database DEF MD5 `4c65f0c8d74b5b12c88331003ed2a40f`), and the release
run 63 of a clean clone of `dd9a628` rebuilt the same DEFs and gave the same
verdict with every own and hand-off check passed, in 36 min 25 s (`runs/62_rev4.rst`, `runs/63_release.rst`).

| Target (specification) | Limit | Revision 4, run 62 | Release 3.0, run 58 | Source |
|---|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +59.4 ps | +20.0 ps | sign-off |
| Hold at SS, TT and FF, both modes | 0 ps | +4.6 ps (FF); +19.8 ps (SS) | +4.7 ps; +20.2 ps | sign-off |
| Uncertainty, port budgets, derates | as specified | sdc and constrained pass | the same | sign-off |
| Crossings at their real ratio | no false path | 12 exceptions, on reset and scan pins only | the same | sign-off |
| Skew within each clock tree, registers and macro clock pins | 80 ps | 20.6 / 37.3 / 5.3 ps (core / half / quarter) | 32.5 / 38.8 / 4.2 ps | `make rev4-spares-clock-report` |
| Skew at register pairs, every pair a data path joins | 80 ps | 59.9 ps worst (`clk_half` to `clk_core`); the four registers ahead of the trees 0.0 ps among themselves | 66.2 ps over crossing pairs; the divider's pairs, about 236 and 309 ps in run 45, not judged | the same |
| Insertion delay, `clk_core` | 350 ps | 312.3 ps | 316.9 ps | the same |
| Insertion delay, `clk_half` / `clk_quarter` | 420 ps | 371.1 / 339.1 ps | 371.0 / 337.4 ps | the same |
| Idle standard-cell power | 15% of full load | 3.4% (0.567 of 16.676 mW) | 3.49% | `make rev4-spares-own-checks` |
| SLVT share | 28% of cells | 0% | 0% | the same |
| Outline | 1:1.8, long edges west and east | 102.06 x 183.60 um (1.799) | the same | floorplan check |
| Die area (goal) | 18,740 um2 | 18,738 um2 | 18,738 um2 | sign-off goals |
| Starting utilization | 53% | 52.9% with the frozen netlist's cell area that sizes the outline; revision 4's own netlist starts at 55.0% | 52.9% (release 1.3's floorplan) | floorplan check |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | met | sign-off and floorplan check |
| Static IR drop, 2.0 mW per macro | 3% per rail | VDD 0.73%, VSS 0.68% | the same | sign-off |
| Export bandwidth, sustained (goal) | 4.0 GB/s | 4.00 GB/s | 4.00 GB/s | bench `+test=sustained` |
| Retire to FIFO write, no spill | 8 cycles | 5 to 6 cycles over 48,077 groups | 5 to 6 cycles over 40,764 groups | `make rev4-spares-own-checks`, on the RTL |
| Coverage | 90% lines and branches | 98.5% / 96.1% | the same | sign-off |
| Mutants | 85% of 30, 70% of 20 | **83.3% (25 of 30)**, 100% (20 of 20); pending | 86.7% / 100% | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, LVS pass | the same | sign-off |
| Size | about 48,000 instances (estimate) | 30,444 cells at synthesis, 36,475 placed (35,885 standard cells, 16 macros, 574 spares and ties) | 30,421 at synthesis, 37,568 placed | sign-off, the DEF |
| Spares | about 1.5% of the placed cells in about 45 groups, every base cell within 20 um of a group | 41 groups, 533 spares (1.49%), worst base cell 19.83 um from a complete group | 4 of 559 used | `make rev4-spares-check-floorplan` |
| Power at full load | - | 68.50 mW | 68.61 mW | sign-off |

Figures on macro paths and macro power rest on the macro's typical-only
timing view and are estimates.

## Closed and open

Closed in revision 4:

- A `clk_core` reset of one to four cycles in any phase, with the FIFO clocks
  running or gated, empties every FIFO on both sides and resets the funnel
  and export, and each core's next record carries the overflow flag. The
  bench's `reset_core` and `reset_quarter` runs check 32 such pulses, and the
  check fails on revision 3's RTL (`doc/verification.rst`, Revision 4).
- A `clk_half` reset that one edge samples gives no `sb_flush_done`
  (`reset_half`, six pulses, each failing on revision 3).
- Capture starts and stops in the same cycle on every core, with running and
  gated slice clocks (`enable`; fails on revision 3).
- Capture restarts after a `clk_core` or `clk_quarter` reset at the cycle
  that the specification gives (Resets), checked at the pins.
- The skew target holds at every register pair, the divider's included, and
  the clock report judges all of them (`scripts/clock_report.py`).
- The documents state the revision they describe, the cycles of reset,
  enable and flush that a reader needs, and the cases that they left open
  (`doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`).
- The review findings DR-26 to DR-30 each have a test or a run
  (`doc/design_review.rst`).
- `make signoff` lays out revision 4 from a clean checkout and signs it off
  with every own and hand-off check (36 min 25 s in run 63). CI checks
  revision 4: `.ci/run` passed in a clean clone of `dd9a628` with an empty
  home folder in 4 min 49 s.

Open:

- The mutant check's fixed draw catches 25 of 30 on revision 4 (bar 26), and
  stands in `signoff/pending`. Its survivors: a loss-count borrow term that
  acts only at 2^29 drops; three skid bound mutants that change no admission
  decision at 16-byte records, where the skid bound never refuses a group
  (probes and a model of the stage-2 arithmetic, run 62); slice 1's clock
  request held on, which costs idle power only now that a running and a
  gated slice start capture together. Three attempts are recorded in run
  62.
- The clock report lists the scan hops apart and does not judge them as
  functional pairs. The seven hops into and out of the four registers ahead
  of the trees span about 242 ps, and they carry data only in shift mode at
  100 MHz, where hold is timed and repaired. In shift mode those four
  registers are clocked ahead of the `scan_clk` trees by the same amount.
- The spare stage's keep-out check leaves the base cells in the macro
  channels to the floorplan check of the placed design, which judges every
  cell.
- Every simulation is zero-delay. A `clk_half` or `clk_quarter` register there
  sees a `clk_core` register's new value at a shared edge, where the hardware
  sees the old one. The design tolerates either, and the short-reset checks
  pass in every phase, but some of revision 3's failures that they show are
  simulation-only and its hardware failure at one cycle shows only with the
  read clocks gated.
- Hold at FF is +4.6 ps in both modes. Hold is repaired after routing to
  5 ps only, because the full margins put hold cells on retire port paths
  that switch in the idle window (run 40).
- The forwarded clocks leave the divided trees at a leaf by the port's edge
  and run to a buffer at the die centre and back to their pins
  (`doc/specification.rst`, Clock tree); the round trip costs wire and idle
  power.
- The balance's routing corrections rest on five runs of one floorplan.
- OpenROAD's model writer gives `clk_core` no minimum-period or pulse-width
  arcs, so a top that reads the models does not check the block's minimum
  period.
- The block is below the 48,000-instance estimate (30,444 cells at
  synthesis). It is not padded.
- The retire to FIFO write measurement runs on the RTL only.
- The abstract has been read by one router only, and the timing models by
  OpenSTA only.

Earlier releases: releases 1.3, 2.0, 2.1 and 3.0 (revisions 1 to 3) were
built one on another by an ECO, a spare stage and a metal-only change on
release 1.3's routed database, and signed off with SIGNOFF PASS on all four;
release 3.1 renewed their bench (runs 45 to 61). Their scripts, patches and
configurations stay in the tree (`eco/eco.mk`, `eco/spares.mk`,
`eco/rev3.mk`, `eco/metal.mk`, `eco/masks.mk`), outside `make signoff` and
CI, and `make signoff` at commit `9e2927a` rebuilds and signs off all four
(run 61). Their results and open items are in that commit's README and in
their run records.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It builds revision 4's tree, runs its model's unit tests and the function
checks of the sign-off command (lock, design, bench and mutants), the flow
through placement, equivalence of the placed netlist with the patched RTL,
the floorplan and scan check, and the sign-off command's early run on the
placed design. Revision 4's targets pass every flow, check and hand-off
target of release 1.3 to an inner make with revision 4's sources and every
build folder under `build/rev4`.

| Target | What it does |
|---|---|
| `make signoff` | revision 4's layout and spare stage, then its sign-off run on eight cores beside the own checks, hand-off views and their checks on seven, then trial timing; logs in `build/release` |
| `make rev4-tree`, `make rev4-synth` | the frozen sources with the patches of `eco/`, `eco/rev3/` and `eco/rev4/` applied in `build/rev4/tree`, and their synthesis |
| `make rev4-place`, `make rev4-route` | floorplan, power grid, scan swap, placement and scan stitching; clock tree, shift-mode hold, routing, ECO, GDS, picture and clock report, in `build/rev4/pnr` |
| `make rev4-spares` | the spare stage on the routed database: plan, DEF edit, tie-net routing with every base wire held, final database, held-wiring and marker checks, spare map, GDS and picture in `build/rev4/spares/pnr` |
| `make rev4-spares-checks` | on the spare database: scan shift, four-state reset, idle power ratio, Vt mix, retire to FIFO write, floorplan and spare check, clock report, hand-off views with read-back, equivalence, hand-off scan and trial top |
| `make rev4-spares-trial-timing` | the timing models at a trial top against the sign-off run's flat timing, port by port |
| `make rev4-own-checks`, `make rev4-clock-report`, `make rev4-check-floorplan` | the own checks of the routed database before the spare stage |
| `make rev4-function`, `make rev4-signoff-function`, `make rev4-test-model` | the lock, design and bench checks of revision 4, the same with mutants, its model's tests |
| `make mutant-proofs` | our own formal checks that 13 surviving mutants of revision 3 change no output, each set with controls that must fail, in `build/proofs` |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |

The targets without a `rev4-` prefix (`make synth`, `make route`,
`make handoff` and the rest) run the same flow on the frozen RTL of release
1.3, and the `eco-`, `spares-` and `rev3-` targets the stages of its
successors. The releases themselves rebuild to their DEFs at commit
`9e2927a`, since revision 4 changed the flow's clock tree and power grid
scripts.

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
