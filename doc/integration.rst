Centaurus-TE integration notes
==============================

``centaurus_te`` is a hardened block of 102.06 x 183.60 um in ASAP7, with
35,885 placed standard cells, 574 spare and tie cells and 16
``fakeregfile_128x64`` macros. It takes one clock, ``clk_core`` at 1.0 GHz,
divides its own 500 MHz and 250 MHz clocks, and forwards them on
``clk_half_out`` and ``clk_quarter_out``. The functions, the clocks and the
resets are given in the Centaurus-TE specification, and the ports and
registers in the Centaurus-TE interface.

These notes are for the chip integrator. The block handed off is revision
4, laid out anew by release 1.3's flow in release 1.3's outline, floorplan,
pin plan and power grid (specification, Revision 4 build). The cluster
launches and samples the AXI and sideband ports on ``clk_half_out``, and
their budgets count from that clock at its pin.

Revision 4's hand-off views come from run 62's spare database and were
checked by ``make signoff`` (``make rev4-spares-checks`` and
``make rev4-spares-trial-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 4, run 62
   * - hand-off check
     - every view present and consistent with the DEF, pin order and scan
       chain file included
   * - read-back, worst slack (SS / TT / FF)
     - setup +59.4 / +252.9 / +284.3 ps, hold +19.8 / +9.7 / +4.6 ps,
       lane hold +98.4 / +63.1 / +42.6 ps, shift hold as functional hold
   * - equivalence of the hand-off netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
   * - scan shift through the chain file
     - 16 chains, 7,807 flops, every flop read 8 times, 82 spare flops off
       the chains
   * - trial top
     - 827 signal pins and 12 supply straps connected, 0 DRC markers
   * - trial timing
     - the timing models agree with flat timing within 2.0 ps at every port
       and corner; ``clk_half_out`` arrives at 236.9 to 270.8 ps and
       ``clk_quarter_out`` at 214.9 to 245.4 ps at FF

The other figures below come from run 45, the sign-off run of release 1.3's
routed database of commit ``69e54b4``, or from ``make handoff``,
``make handoff-readback``, ``make trial-top`` and ``make trial-timing`` on
that database, unless they name another run. They were not measured again
on revision 4, whose pins, outline and grid are release 1.3's.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database as it stands. It never rebuilds the database, so ``make route`` must
have run first. From an empty folder the whole target took 21 minutes on
run 11's database with ``make -j3`` and one thread a session, nearly all of it
in the three timing models.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``centaurus_te.gds``
     - layout with every standard cell merged in
     - the routed GDS, copied
   * - ``centaurus_te.lef``
     - abstract: size, signal pins on M4 and M5, supply pins on M8 and M9
       as drawn, an obstruction over the whole block on M1 to M7 with a
       lane open at each signal pin
     - the routed database and the technology LEF
   * - ``centaurus_te.v``
     - flat netlist without fillers, taps and decaps
     - the routed database
   * - ``centaurus_te_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the block in functional mode, one corner each, with
       the forwarded clocks
     - the netlist and parasitics above and the functional constraints
       without the port driving cell, timed by OpenROAD
   * - ``centaurus_te_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
     - the routed DEF, extracted by OpenROAD with the platform's RC rules
   * - ``centaurus_te_func_SS.sdc`` to ``centaurus_te_shift_FF.sdc``
     - the constraints of each mode at each corner as sign-off reads them
     - the project's constraints, resolved by OpenSTA on the netlist and
       that corner's parasitics
   * - ``pin_order.txt``
     - every port with its edge, layer and position, in order along each edge
     - the routed DEF
   * - ``scan_chains.txt``
     - each scan chain's ports, flops and shift cycles, and its flops in shift
       order with cell, edge and polarity
     - the routed DEF, held to the flow's chain table

Notes on the views:

- The platform's RC rules hold a single model, so one extraction serves all
  three corners, and the three SPEF files are identical. Sign-off also timed
  every corner with one rule set.
- The parasitics come from OpenROAD's extractor, which is the one that
  sign-off runs, and equal sign-off's net by net. On run 10's database the
  router's own extractor gave 8% more capacitance with the same rules (44.6
  against 41.3 pF over 38,618 nets) and cost 7.3 ps of setup at SS (see
  Read-back).
- Each timing model was written in a session with only its own corner's
  libraries loaded. With several corners in one session every model takes
  the slow clock-to-output, which hides hold at the top.
- The models come from the functional constraints with the
  ``set_driving_cell`` lines removed, because the model writer otherwise adds
  the port driver's delay into every arc from ``clk_core``. The reduced file
  is derived from the constraints at every build and is never kept.
- The macro has only a typical Liberty view, which stands in at every corner
  under a derate of 0.90 and 1.10. Every figure on a macro path is an
  estimate.
- The net behind each forwarded clock's port buffer carries the port's name
  in all views, so the netlist holds no ``assign`` and the SPEF, the netlist
  and the models name the same nets.
- The mode SDC files hold every port budget as sign-off reads it, one file
  for each mode and corner. The retire budgets and the shift mode's budgets
  have a reference pin, the register nearest the mean register clock, which
  OpenSTA resolves at each corner from the netlist and that corner's
  parasitics, as sign-off does. Resolved once at SS by the router's timer,
  as in release 1.0, the retire budgets' pin stood 2.0 ps off sign-off's at
  SS and 1.7 ps at FF on run 24. The sources are the constraint files of the
  ``func`` and ``shift`` modes.

Read-back
~~~~~~~~~

``make handoff-readback`` reads the hand-off netlist, SPEF and the SDC of each
mode back into OpenSTA, one corner and mode a session, in about three minutes
on two threads. Shift mode has no timing model (see Timing models), so this
flat read-back is how the views give its timing. The worst slack agrees with
run 45's sign-off within 0.1 ps in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack, views
     - Setup slack, run 45
     - Hold slack, views
     - Hold slack, run 45
   * - func SS
     - +79.6 ps
     - +79.6 ps
     - +19.3 ps
     - +19.3 ps
   * - func TT
     - +255.0 ps
     - +255.0 ps
     - +10.2 ps
     - +10.2 ps
   * - func FF
     - +306.1 ps
     - +306.1 ps
     - +4.8 ps
     - +4.8 ps
   * - shift SS
     - +864.6 ps
     - +864.6 ps
     - +19.3 ps
     - +19.3 ps
   * - shift TT
     - +906.5 ps
     - +906.5 ps
     - +10.3 ps
     - +10.3 ps
   * - shift FF
     - +930.2 ps
     - +930.2 ps
     - +4.8 ps
     - +4.8 ps

On run 10's views the shift hold at TT and FF read 1.5 and 0.4 ps above
sign-off. Sign-off times with a copy of the kit's sequential library from
which the ``when`` conditions of the clock gate's arcs are removed, and the
read-back uses the kit's library as shipped. A trial read-back of shift TT
with sign-off's copy gave sign-off's figure, so the difference lay in the
library alone. On runs 11, 24, 28 and 45 it does not show.

On run 10 the functional read-back first gave 7.3 ps less setup than
sign-off at SS, because its SPEF came from the router's own extractor. The worst path
was the same in both, and with the router's parasitics its data arrived
4.1 ps later and its required time fell 3.1 ps earlier. The run record of
the hand-off timing gives the causes that were tested.

Hold is repaired to 10 ps on the paths inside the block and to 20 ps on the
paths from and to the ports, because a cluster's clock tree and wires move
only the port paths (run 11). After routing, the routed tree's evening
moves leaf clocks, and hold is repaired again on extracted wires to 5 ps
(``ROUTED_HOLD_MARGIN``). Run 45 keeps +4.8 ps of hold at FF in both
modes, all of it inside the block, where the cluster's clock does not reach.

``make readback-ports`` compares the read-back's slack at every endpoint
whose worst path in sign-off's timing starts or ends at a port (1,581
endpoints at each corner) with sign-off's own figure there, and fails above
1 ps. On run 24's views:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Largest difference, SS / TT / FF
   * - one func SDC resolved by the router at SS (release 1.0's way)
     - 1.98 / 0.64 / 1.72 ps, all on the retire buses
   * - one func SDC a corner, resolved by OpenSTA (release 1.1)
     - 0.001 / 0.001 / 0.001 ps

On run 45's views the one file a corner gives 0.001 ps at SS, TT and FF
as well. Timed with the SS file at FF, the check fails at 1.35 ps (run 24). On run 11 the
router's SS file had agreed within 0.41 ps, because the register it picked
happened to lie nearer the mean.

Hand-off check
~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_handoff.py``, which fails unless:

- every view exists and is not empty,
- the netlist has no ``assign`` that names a port,
- the LEF pins equal the netlist ports in name and direction, and the LEF has
  a power and a ground pin,
- the LEF size equals the die in the routed DEF,
- no obstruction covers a signal pin or the lane from it to its nearest
  edge on its own layer, and none covers a supply pin,
- each Liberty view has every port of the netlist, with the same direction,
- each Liberty view gives every clock output an arc from a clock input,
- ``pin_order.txt`` lists every port exactly once,
- ``scan_chains.txt`` names the script that wrote it and lists every
  ``scan_in`` and ``scan_out`` port once, with its direction.

On run 45's views all 14 checks passed on 827 ports. The check was seen to
fail on these bad inputs:

- A netlist written without the port renaming, as the flow once wrote it,
  failed on ``assign clk_half_out = clk_half_out_pin`` and its quarter twin.
- A copy of the views with a LEF pin removed (``sb_trigger``), one pin's
  direction turned (``rst_n``), a LEF height of 183.816 um, the ``clk_core``
  pin cut from the FF model and an empty TT SPEF failed on the empty file
  first, and with that file restored failed the pin, size and FF checks
  while the rest passed.
- Run 10's first abstract, which obstructed every layer over the whole
  block, failed the lane check on all 837 pin shapes (827 signal pins and
  ten M9 straps), and a copy of the new abstract with one obstruction
  rectangle over the lane of ``clk_core`` failed on that pin alone.
- The FF model of commit ``1a64ad3``, written before the forwarded clock
  arcs, failed the clock arc check on ``clk_half_out`` and
  ``clk_quarter_out``.
- A chain file with chain 7 left out failed the chain file check.

Abstract
~~~~~~~~

The abstract gives a top router the block's outline, its pins and what it
may not touch. ``make handoff`` writes it in two steps. The router first
writes an abstract that obstructs every layer the block uses over the
whole die, and ``scripts/abstract_lef.py`` then opens the pins:

- On M1 to M7, and on the implant layers, the block is obstructed over its
  whole area. On each signal pin's own layer a lane is cut from the pin out
  to the nearest edge. It clears the pin by 0.072 um on both sides and
  beyond the pin's inner end, which is the widest spacing that the
  technology LEF asks of any shape on M4 and M5. With the pins of 0.024 x
  0.084 um, each lane is 0.168 um wide and 0.156 um deep, and the layers
  above and below the pin stay closed.
- M8 and M9 hold only the supply grid, so they carry no obstruction.
  Every supply shape on them is written as a pin shape as drawn. On run
  28's database that is the six M9 straps of each rail and the M8 straps
  under them (22 shapes of ``VDD`` and 23 of ``VSS`` in all). The build
  stops if a signal wire or pin of the block lies above M7.

A top wire can therefore reach a signal pin only along the pin's layer from
outside the block, and it joins the supply on the M9 straps. The block was
signed off with nothing routed above it, so a top that runs signals over it
on M8 or M9, between the straps, must time that coupling itself.

``make trial-top`` shows the abstract at a small top. The block is placed in
R0, as at the cluster, in a die 8.64 um larger on each side (119.34 x
200.88 um), so that the top's tracks meet the block's pins. Every one of the
827 signal pins is wired to a top port on the same side, and an M8/M9 ring
joins the twelve M9 straps. The abstracts of runs 24 and 28 are the same
file as run 11's, so make kept run 11's trial top for them. There, as on run 10's, the router
left no DRC marker, and the target's own check found every pin and strap
reached from its top port and no top wire over the obstruction. The router
also reached every signal pin through run 10's fully blocked abstract
without a marker, and only the M9 straps shorted there, so the lanes are
held by the hand-off check and the trial's own check, not by the router.

Timing models
-------------

Each corner's model is written by OpenROAD's model writer from the hand-off
netlist and SPEF, in a session that loads only that corner's libraries, with
the functional constraints without the port driving cell. That is the timer
and the parasitics that sign-off times the block with. The router's timer,
which wrote the models of release 1.0, takes inputs of one cell that share a
net as switching together, and on run 11 made the setup of ``axi_arvalid``
up to 12.9 ps pessimistic through one ``OA332x1_ASAP7_75t_L`` (see the run
record of the timing models). The writer relates the retire and
``scan_out`` arcs to ``clk_core``. It gives the ports timed on a forwarded
clock no arc, gives the forwarded pins an arc from themselves and leaves out
the exceptions on the reset and scan ports. The same session
therefore measures what those pins need, and
``scripts/timing_model_clocks.py`` puts its own arcs in place of every arc
that the writer gave them, and marks the forwarded pins as clocks:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
     - Made from
   * - ``clk_half_out``, ``clk_quarter_out``
     - from ``clk_core``, rising edge, early and late
     - rising and falling arrival of the forwarded clock at its pin after the
       ``clk_core`` edge, over ``clk_core`` slews of 0 to 320 ps and pin loads
       of 2.5 to 80 fF
   * - lanes and ``phy_valid`` (132 outputs)
     - from ``clk_quarter_out``, rising edge, early and late
     - the port's own timing against ``clk_quarter_out`` at its pin with no
       budget and no uncertainty, the common clock path credited as the
       block's timer credits it, over pin loads of 2.5 to 80 fF
   * - AXI and sideband outputs (42)
     - from ``clk_half_out``, rising edge, early and late
     - as the lanes, against ``clk_half_out`` at its pin
   * - AXI and sideband inputs (109)
     - setup and hold on ``clk_half_out``
     - the port's own setup and hold against ``clk_half_out`` at its pin, over
       input slews of 0 to 320 ps
   * - ``scan_out`` (16)
     - from ``clk_core``, rising edge
     - the delay under the 1000 ps bound, register clock pin to port, with the
       clock latency left out as the bound leaves it out, early less the
       spread of the port's arrival
   * - ``scan_in`` and reset pins (20)
     - setup on ``clk_core``, no hold, at the edge of the register reached
     - the data path and the register's setup under the 1000 ps bound
   * - every other port
     - as the writer made them
     -

Each figure is the worse of the rising and falling transition, so both arcs
of a pin carry it. The timer adds a pin's own capacitance to its load, so the
load index of every added table counts it in. An unconnected AXI address bit
has no arc. The writer gives ``clk_core`` no pulse-width or period arc, where
the router's writer did, so a top that reads the models does not check the
block's minimum period.

The session works round three habits of the timer. It keeps each net's
parasitics reduced for the load that the net had when first timed, so the
SPEF is read again after each change of pin load. It does not carry a new
slew at ``clk_core`` into the clock's arrivals, so the delays are computed
afresh after each change of that slew. And a search for paths frees the paths
of the one before, so every figure of a path is read before the next search,
which is what crashed the first attempt on run 10.

A top that reads the models must:

- declare each forwarded clock as a generated clock on the block's pin, with
  ``clk_core`` as master (``-edges {1 3 5}`` for ``clk_half_out`` and
  ``-edges {1 5 9}`` for ``clk_quarter_out``), and propagate it, so that the
  models give both clocks their latency,
- set no derate on the block's cell, because the arcs already hold the
  block's 5% derates,
- state the block's exceptions again, ``set_max_delay 1000
  -ignore_clock_latency`` and ``set_false_path -hold`` from the reset and
  ``scan_in`` pins and to the ``scan_out`` pins, since a Liberty model cannot
  hold them,
- time the lanes against ``clk_quarter_out`` and the AXI and sideband ports
  against ``clk_half_out`` at the block's pins.

Trial top
~~~~~~~~~

``make trial-timing`` times a top that holds the block as its model, with
every port brought out, constrained as above (``scripts/trial_timing.sdc``):
``clk_core`` at the top's port, ``BUFx4_ASAP7_75t_L`` drivers and 10 fF loads
as at sign-off, 1600 and 0 ps on the lanes against ``clk_quarter_out``, and
1000 and 0 ps on the AXI and sideband ports against ``clk_half_out``. It
times the hand-off netlist and SPEF flat at the same corner with the block's
own constraints, whose AXI and sideband budgets are the same as the top's.
Each port's worst setup and hold, and each forwarded clock's arrival at its
pin, are compared, one corner a session, and the target fails where one
differs by more than 2 ps. It took about three minutes on two threads.

On run 45's views and the models rebuilt from them, all 1,818 figures agree
within 1.2 ps. The table gives the worst slack of each group, model and
flat, and the largest difference of any port in it over the three corners:

.. list-table::
   :header-rows: 1

   * - Ports and check
     - SS, model / flat
     - TT, model / flat
     - FF, model / flat
     - Largest difference
   * - lanes, setup
     - 2006.8 / 2006.8 ps
     - 2099.7 / 2099.7 ps
     - 2153.4 / 2153.4 ps
     - 0.0 ps
   * - lanes, hold
     - 94.8 / 94.8 ps
     - 65.5 / 65.5 ps
     - 46.2 / 46.2 ps
     - 0.0 ps
   * - AXI and sideband outputs, setup
     - 449.1 / 448.6 ps
     - 605.3 / 605.1 ps
     - 693.6 / 693.5 ps
     - 0.5 ps
   * - AXI and sideband outputs, hold
     - 162.3 / 161.8 ps
     - 104.8 / 104.6 ps
     - 72.8 / 72.7 ps
     - 0.5 ps
   * - AXI and sideband inputs, setup
     - 209.7 / 210.3 ps
     - 434.9 / 435.5 ps
     - 558.5 / 558.8 ps
     - 1.2 ps
   * - AXI and sideband inputs, hold
     - 267.9 / 267.5 ps
     - 191.0 / 190.7 ps
     - 145.7 / 145.5 ps
     - 1.1 ps
   * - ``scan_out``, bound
     - 694.5 / 694.5 ps
     - 791.7 / 791.7 ps
     - 842.6 / 842.6 ps
     - 0.0 ps
   * - ``scan_in`` and resets, bound
     - 802.2 / 802.2 ps
     - 863.5 / 863.5 ps
     - 896.1 / 896.1 ps
     - 0.7 ps
   * - ``clk_half_out`` at its pin, early and late
     - 415.2, 479.7 / 414.4, 480.3 ps
     - 303.2, 348.5 / 302.6, 348.8 ps
     - 238.8, 273.5 / 238.4, 273.6 ps
     - 0.9 ps
   * - ``clk_quarter_out`` at its pin, early and late
     - 374.8, 430.3 / 374.0, 430.9 ps
     - 270.8, 310.2 / 270.2, 310.5 ps
     - 211.5, 241.7 / 211.1, 241.9 ps
     - 0.9 ps

The flat figures of the lanes, of the AXI and sideband outputs and of
``scan_out`` equal the slack of run 45's sign-off at every corner within
0.1 ps. ``axi_arvalid``, whose model read 12.9, 9.3 and 7.5 ps under flat
timing in setup on run 11 while the router's timer wrote the models, reads
209.7 / 210.3, 434.9 / 435.5 and 558.5 / 558.8 ps (model / flat) of setup at
SS, TT and FF on run 45, and 315.2 / 314.3 ps of hold at SS (see Timing
models).

The AXI and sideband budgets count in the block from ``clk_half_out`` at
its pin, where the cluster clocks its side, so the block's own constraints,
the models and the trial top time these ports against the same edge. On run
10, whose budgets counted from the mean ``clk_half`` register clock alone,
the outputs had -40.3 ps of hold at SS against ``clk_half_out`` at the pin.
Run 45 keeps +161.8, +104.6 and +72.7 ps there at SS, TT and FF.

Pin order
---------

Signal pins are on M4 on the west and east edges and on M5 on the south
edge. The north edge has no pins. ``pin_order.txt`` lists all 827 ports,
north to south on the long edges and west to east on the south edge, with
pin centres in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Span
   * - west
     - ``rt0_*`` (120), ``rt1_*`` (120), ``clk_core``, ``scan_clk``,
       ``rt2_*`` (120), ``rt3_*`` (120)
     - y = 176.17 down to 7.45 um, ``clk_core`` at 91.88 um
   * - east
     - ``phy_lane0``, ``phy_lane1``, ``phy_valid[3:0]``,
       ``clk_quarter_out``, ``phy_lane2``, ``phy_lane3``
     - y = 136.14 down to 47.44 um, ``clk_quarter_out`` at 90.44 um
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` pairs every 6.1 um from x = 5.05
       to 96.97 um, and between them, from x = 30.16 um: ``rst_n``,
       ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``, ``scan_mode``,
       ``scan_en``, the AXI write address, write data, response, read
       address and read data channels, ``clk_half_out`` (59.68 um) and the
       ``sb_*`` pins (to 77.68 um)
     - x = 5.05 to 96.97 um

Within each retire group the bits follow the interface's port table,
``valid`` first and ``ctx[15]`` last. Within the AXI and sideband span the
bits of neighbouring buses interleave, so the file is the reference there.

Clocks
------

``clk_core`` is the only clock input in functional mode. The block divides it
by one two-bit counter: ``clk_half`` is the inverted bit 0 and
``clk_quarter`` bit 1, so both rise on the counter's step from 01 to 10, and
every rising edge of ``clk_quarter`` falls on a rising edge of ``clk_half``.
Each forwarded port is its divided clock after the root mux and a port
buffer. Neither forwarded clock is ever gated, and the counter runs from the
release of ``rst_n`` on, so the phase of both holds through every gate-off
and restart.

The forwarded edges leave the pins later than the ``clk_core`` edge that
makes them. The table gives their rising arrival after ``clk_core`` at its
pin, early and late, with the sign-off derates and a 10 fF pin load, and the
mean clock arrival over the block's rising-edge ``clk_core`` registers, which
the port budgets take as their reference, from ``make handoff-readback``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_half_out``
     - ``clk_quarter_out``
     - Mean ``clk_core`` register clock
   * - SS
     - 414.4 to 480.3 ps
     - 374.0 to 430.9 ps
     - 270.2 ps
   * - TT
     - 302.6 to 348.8 ps
     - 270.2 to 310.5 ps
     - 196.4 ps
   * - FF
     - 238.4 to 273.6 ps
     - 211.1 to 241.9 ps
     - 155.0 ps

What the cluster must time against them:

- The AXI and sideband ports belong to ``clk_half``. The cluster clocks its
  side of them with ``clk_half_out``, never with a divider of its own,
  because only the forwarded clock carries the block's phase. The budgets
  count from ``clk_half_out`` at its pin (1000 ps maximum and 0 ps minimum
  input and output delay). At SS that edge reaches the pin 414.4 to 480.3 ps
  after ``clk_core``, where the ``clk_half`` register clocks arrive at 331.1
  to 370.4 ps (late, ``make clock-report``). Against that edge the outputs
  keep +161.8 ps (SS), +104.6 ps (TT) and +72.7 ps (FF) of hold and the
  inputs +210.3, +435.5 and +558.8 ps of setup (``make south-ports`` on run
  45). A cluster register on
  ``clk_half_out`` may take at most the outputs' hold slack of clock
  insertion behind the pin, less its own hold time.
- The PHY samples the lanes and ``phy_valid`` on the rising edge of
  ``clk_quarter_out`` after the one that launched them. At the pins, with
  a minimum output delay of 0, the 8 ps hold uncertainty and the derates,
  the lanes' hold slack against the forwarded edge is 94.8 ps (SS), 65.5 ps
  (TT) and 46.2 ps (FF). The wire from the pin to the PHY may therefore
  delay ``clk_quarter_out`` by at most 46.2 ps more than any lane, less the
  PHY's own hold time.
- The retire buses are launched by the cluster on ``clk_core``. The cluster
  must balance its launch registers to the block's mean register clock in
  the table above. The inputs keep 11.7 ps of hold at FF (18.2 ps in run
  28): the routed tree's evening moves clocks after the 20 ps port margin
  was repaired, and the repair after routing restores 5 ps only. Behind a
  300 ps cluster tree with a 5% spread that the block does not share, they
  would have -19.2 ps (``make cluster-hold`` on run 45), so the cluster must
  time them flat.

The timing models carry an arc from ``clk_core`` to each forwarded pin, from
which a top that declares the forwarded clocks on the block's pins takes
their latency (see Timing models).

Resets and power-on
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
   * - ``rst_n``
     - the divider only, asserted only together with the three below
   * - ``rst_core_n``
     - every ``clk_core`` register but the divider
   * - ``rst_half_n``
     - every ``clk_half`` register, with the configuration registers
   * - ``rst_quarter_n``
     - every ``clk_quarter`` register

All four are active low and asynchronous at the pin. Each domain reset
passes through a two-flop synchronizer on its own clock. A domain reset pin
is seen when it is low across a rising edge of its domain's clock, and in
revision 4 every pulse that is seen is a whole reset of the domain. A shorter
pulse may be missed. The divided clocks, and so both forwarded clocks, stand
still while ``rst_n`` is asserted. At power-on ``clk_core`` must run,
``rst_n`` must be released first, and the three domain resets must stay
asserted for at least 8 ``clk_core`` cycles after it. While a domain is in
reset its ports accept nothing, from the cycles given in the specification's
Resets section. A reset of any one domain is a loss for every core, and a
``clk_half`` reset also clears ``CTRL.TRACE_EN``.

The reset pins are bounded to 1000 ps from the pin to the first
synchronizer stage and have no hold requirement.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and the divided clocks
   * - ``shift``
     - 1
     - 1
     - every flop on ``scan_clk`` (100 MHz), divider bypassed, every clock
       gate open

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched after
placement. In shift mode ``clk_half_out`` and ``clk_quarter_out`` both carry
``scan_clk``. Each chain ends on a register with a reset and no enable, so
``scan_out`` is known once the block is out of reset. The chip's test controller must hold both pins low
in functional mode, because the functional timing views are valid only
under that case. There is no capture mode in the constraints.

``scan_chains.txt`` is the tester's description of the chains. Each chain
holds 477 flops, and ``scan_out`` gives the complement of the bit shifted
in. Chains 0 to 7 and 15 hold rising-edge flops only and take 477 shift
cycles. Chains 8 to 14 start with falling-edge flops, which take a bit in the
cycle it is applied, so they take 476. A flop's polarity says whether it
holds the bit or its complement. On run 45's views it alternates along every
chain, since each flop drives the next from its inverted output and no chain
passes an inverter. ``make handoff-scan`` shifts every chain of the hand-off
netlist against this file and the pin order, and reads every flop's value
against it. All 16 chains passed on the views of runs 10, 11, 24, 28 and 45.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are six M9 straps of
each rail, 1.6 um wide, from y = 2.15 to 181.45 um, in pairs over the macro
columns and 14.688 um apart: ``VDD`` centred at x = 17.012, 31.700, 46.388,
61.076, 75.764 and 90.452 um, and ``VSS`` 3.2 um west of each, at 13.812,
28.500, 43.188, 57.876, 72.564 and 87.252 um. The abstract also gives the M8
straps under them as pins, 1.6 um wide in pairs every 10.8 um. The top's grid
must join every M9 strap, as sign-off fed each rail over all six. The pitch
follows the macro columns, so a top grid on another pitch meets the straps
through its own M9 or a band across them.

The specification's limit of 3% static IR drop per rail applies to this
block alone. Run 45 measured 0.73% on ``VDD`` (5.09 mV) and 0.68% on ``VSS``,
with ideal supplies at the M9 pins, 68.2 mW on the sustained workload and
2.0 mW for each macro. In a hierarchy the drop of the top's grid up to these
pins adds to the block's own, so the block's share of a chip budget is these
figures, and the rest is left to the cluster's grid.

Port budgets
------------

The retire budgets are counted from the mean clock arrival at the block's
``clk_core`` port registers. The PHY budget counts from ``clk_quarter_out``
at its pin, and the AXI and sideband budgets from ``clk_half_out`` at its
pin. Sign-off drove every input from a ``BUFx4_ASAP7_75t_L`` and loaded
every output with 10 fF. A weaker driver or a larger load at the top is
outside what was signed off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - retire buses
     - ``rt0_*`` to ``rt3_*``
     - ``clk_core``, 1.0 ns
     - 450 / 0 ps
     -
   * - AXI4-Lite
     - ``axi_*``
     - ``clk_half_out``, 2.0 ns
     - 1000 / 0 ps
     - 1000 / 0 ps
   * - sideband
     - ``sb_*``
     - ``clk_half_out``, 2.0 ns
     - 1000 / 0 ps
     - 1000 / 0 ps
   * - PHY lanes
     - ``phy_lane0`` to ``phy_lane3``, ``phy_valid``
     - ``clk_quarter_out``, 4.0 ns
     -
     - 1600 / 0 ps
   * - resets
     - ``rst_*``
     - none
     - at most 1000 ps to the first stage, no hold
     -
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - none
     - at most 1000 ps, no hold
     - at most 1000 ps, no hold
   * - every port, shift mode
     - all but the clocks
     - ``scan_clk``, 10 ns
     - 3000 / 0 ps
     - 3000 / 0 ps

What the integrator must not change
-----------------------------------

- The pin positions and layers, because the block's routing meets them at
  the edge.
- The obstruction over the block on M1 to M7. Only the lanes at the pins
  are open, and nothing of the top may route across the block on those
  layers.
- The port budgets above and the driver and load assumed for them, unless
  the block is timed again with the new ones.
- The phase relation of the forwarded clocks. Nothing outside may divide
  ``clk_core`` again for the AXI, sideband or PHY side, nor gate or invert
  ``clk_half_out`` or ``clk_quarter_out``.
- The power-on order and the functional values of ``scan_mode`` and
  ``scan_en``.

ECOs on the frozen database
---------------------------

Release 1.3 freezes the routed database of run 45 (commit ``69e54b4``).
``make signoff`` rebuilds it to the same DEF from the committed files, at the
router's fixed thread count, so the database itself is never edited or kept:

- A change after the freeze is an ECO: a script of its own that reads the
  frozen database and writes a new one, run by make after the last stage.
  The RTL, the constraints and the flow's scripts of the release stay as
  they are.
- An RTL or test change comes as a patch that make applies to a copy, and
  the patched netlist's cones are copied into the database. No tool here
  computes a functional patch.
- An ECO keeps the pins, the macros, the power grid, the clock roots and
  gates, and the scan chain order. It may add, resize or remove standard
  cells and route their nets again incrementally.
- Each ECO has its own sign-off configuration, with the same limits and a
  ``[frozen]`` table that names what it may change, and its hand-off views,
  read-back and trial top are made again from its database.

Spare cells
-----------

Release 2.1 is revision 2's routed database with spare cells added, so that
a later logic change can be made in metal alone. Its views are written by
the same targets into ``build/spares/handoff/``, and its netlist holds the
spares as ordinary instances:

- 43 groups named ``spare_g00`` to ``spare_g42``, each of 13 spares
  (``spare_gNN_sdf0`` and so on) and one tie cell ``spare_gNN_tie``,
- every input of a group, the flops' clock, data, scan input and scan
  enable included, on the net ``spare_gNN_tie_lo``, driven low by the tie
  cell,
- every output left open.

The spares are on no clock tree and no scan chain, and the chain file and
scan shift leave them out. A timer reports the 86 spare flops as registers
without a clock, and an equivalence tool finds them without a load. Neither
is a fault of the block. The spare map, ``spare_map.tsv`` in the hand-off
folder, lists each spare's group, instance, cell, place in um, orientation
and the macro channel it stands in. A metal change takes a spare off its
tie net and wires it where it is, and the spare's group must then keep at
least one tie connection for its other inputs.

Release 3.0
-----------

Release 3.0 is revision 3, made on release 2.1's database in metal and via
layers only: a write to ``STATUS`` or ``ID`` is answered with ``SLVERR`` and
``ID`` reads version 3 (Centaurus-TE interface). Its views are written by
the same targets into ``build/rev3/handoff/``. Every cell, place, port and
pin is release 2.1's, so the abstract, the pin order and the outline are
unchanged, and the timing views differ only by the paths through the 14
changed nets.

Four spares now serve the function. The spare map in the hand-off folder
has two more columns: ``state``, ``free`` or ``used``, and for a used spare
the net of every pin. The used spares are ``spare_g38_ao32``,
``spare_g38_or2``, ``spare_g41_ao21`` and ``spare_g41_or2``. Their groups
keep their tie cells, and every other input of the two groups stays tied.
A later metal change must take its spares from the ``free`` rows.

A part already on masks needs these masks again, from a comparison of
release 2.1's GDS (run 56) with release 3.0's (run 58), layer by layer
(``make rev3-masks``):

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Mask
     - Differing shapes (XOR polygons)
   * - 20/0
     - M2
     - 112
   * - 21/0
     - V1
     - 49
   * - 30/0
     - M3
     - 140
   * - 25/0
     - V2
     - 177
   * - 40/0
     - M4
     - 150
   * - 35/0
     - V3
     - 126
   * - 50/0
     - M5
     - 99
   * - 45/0
     - V4
     - 185
   * - 60/0
     - M6
     - 8
   * - 55/0
     - V5
     - 16

These are ten masks, M2 to M6 and V1 to V5. M6 and V5 change only where
the old wiring of four changed nets is taken away. M1 gains five shapes
that lie wholly within existing M1, so its drawn shape is the same, and M1, V6 to V8 and M7 to M9 are unchanged, as are
their pin and label layers.

No base layer differs.

Known limits
------------

- The macro cell ``fakeregfile_128x64`` is empty in the GDS, because the
  platform ships no layout for it. The integrator must place the real
  macro's layout there before tape-out, and the macro's timing is an
  estimate from its typical view.
- The exceptions on the reset and scan pins are not in the timing models,
  and a top must state them again, as under Timing models.
- OpenROAD's model writer gives ``clk_core`` no minimum-period or
  pulse-width arc, so a top that reads the models does not check the block's
  minimum period. The cluster must see to it that ``clk_core`` never runs
  faster than 1.0 GHz.
- A timing model takes about 12 minutes a corner on four threads (run 45's
  three models, written side by side), so the models take most of the time
  of ``make handoff``.
- The trial top compares the forwarded clocks and the AXI, sideband, lane,
  reset and scan ports at the sign-off driver and load only. The retire bus
  arcs are the writer's and were not compared with flat timing, and other
  slews and loads rest on the models' tables.
- The timing models cover the ``func`` mode only. Shift mode has no model,
  because its paths across the boundary are the 16 scan chains, whose hold
  at the joints with the cluster's chains is the tightest figure of the mode
  (+4.8 ps inside the block at FF in run 45) and depends on the common
  ``scan_clk`` path, which only flat timing credits. The cluster times
  shift flat from the netlist, SPEF and shift SDC, as ``make
  handoff-readback`` does.
- The abstract has been routed against only at the trial top, by one
  router, which also accepted a pin left under an obstruction. Another
  router may read the lanes differently, and no top with its own cells or
  signals crossing near the block has been routed.
- ``make readback-ports`` reads sign-off's own timing tables, so it runs
  only after a whole ``make signoff``.
- Equivalence of the hand-off netlist with the RTL is proved by ``make
  handoff-equiv`` (run 45's views: equivalent) with ``scan_en``
  held low and ``scan_out`` left out on both sides, since the RTL ties the
  scan outputs to zero. Shift mode is not compared for equivalence. It is
  simulated instead: ``make handoff-scan`` shifts every chain of the
  hand-off netlist by the chain file.
- The forwarded clock latencies in the table were read with the 10 fF load
  of sign-off. A longer wire to the cluster or the PHY adds to them.
- The clock figures of run 45 keep run 11's, some by a narrow margin:
  ``clk_core`` skew 21.2 ps (24.2 in run 11), ``clk_half`` skew 39.3 ps
  (40.2), ``clk_quarter`` skew 4.7 ps (5.8) and idle power 3.288% (3.295%),
  against limits of 80 ps and 15%. The ``clk_core`` insertion delay is
  305.2 ps (limit 350 ps), ``clk_half`` and ``clk_quarter`` 370.4 and
  336.7 ps (limit 420 ps), and the worst crossing pair 61.6 ps (limit
  80 ps).
- The forwarded clocks leave their divided trees at a leaf by the port's
  edge and run to a buffer at the die centre and back to their pins (see the
  specification's clock tree). The figures above time the ports against
  these edges as built.
