Centaurus-TE integration notes
==============================

``centaurus_te`` is a hardened block of 102.06 x 183.60 um in ASAP7, with
36,764 placed cells and 16 ``fakeregfile_128x64`` macros. It takes one clock,
``clk_core`` at 1.0 GHz, divides its own 500 MHz and 250 MHz clocks, and
forwards them on ``clk_half_out`` and ``clk_quarter_out``. The functions, the
clocks and the resets are given in the Centaurus-TE specification, and the
ports and registers in the Centaurus-TE interface.

These notes are for the chip integrator. Every figure below comes either from
run 10 (the whole sign-off run that passed on the routed database of commit
``22e2cd3``) or from ``make handoff`` and ``make handoff-readback`` of commit
``1a64ad3`` on that same database.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database as it stands. It never rebuilds the database, so ``make route`` must
have run first. The whole target took 31 s on 4 threads from an empty
folder on run 10's database.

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
     - timing model of the block in functional mode, one corner each
     - the routed database, the parasitics and the functional constraints
       without the port driving cell
   * - ``centaurus_te_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
     - the routed database and the platform's RC rules
   * - ``centaurus_te_func.sdc``, ``centaurus_te_shift.sdc``
     - the constraints of each mode as sign-off read them
     - the project's constraints, read on the routed database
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
- The mode SDC files are written by the timer and hold every port budget
  with its reference pin resolved on the routed tree at the slow corner.
  The sources are the constraint files of the ``func`` and ``shift`` modes.

``make handoff-readback`` reads the hand-off netlist, SPEF and functional
SDC back into OpenSTA, one corner a session, in about two minutes. The
results agree with run 10 within 7.3 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, views
     - Setup slack, run 10
     - Hold slack, views
     - Hold slack, run 10
   * - SS
     - +65.7 ps
     - +73.0 ps
     - +34.1 ps
     - +31.8 ps
   * - TT
     - +233.3 ps
     - +236.5 ps
     - +22.1 ps
     - +21.5 ps
   * - FF
     - +287.9 ps
     - +288.4 ps
     - +13.0 ps
     - +12.9 ps

Run 10's hold slack in shift mode is +11.9 ps at FF. The block's functional
hold was repaired to a 20 ps margin so that it keeps about 12 ps at the fast
corner, since hold inside a block can read a few picoseconds worse in flat
timing at the top than in the block alone.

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
- ``pin_order.txt`` lists every port exactly once,
- ``scan_chains.txt`` names the script that wrote it and lists every
  ``scan_in`` and ``scan_out`` port once, with its direction.

On run 10's views all ten checks passed on 827 ports. The check was seen
to fail on these bad inputs:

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
  10's database that is the five M9 straps of each rail and the M8 straps
  between them (eight of ``VDD``, nine of ``VSS``). The build stops if a
  signal wire or pin of the block lies above M7.

A top wire can therefore reach a signal pin only along the pin's layer from
outside the block, and it joins the supply on the M9 straps. The block was
signed off with nothing routed above it, so a top that runs signals over it
on M8 or M9, between the straps, must time that coupling itself.

``make trial-top`` shows the abstract at a small top. The block is placed in
R0, as at the cluster, in a die 8.64 um larger on each side (119.34 x
200.88 um), so that the top's tracks meet the block's pins. Every one of the
827 signal pins is wired to a top port on the same side, and an M8/M9 ring
joins the ten M9 straps. On run 10's database the router left no DRC
marker, and the target's own check found every pin and strap reached from
its top port and no top wire over the obstruction. The router also reached
every signal pin through run 10's fully blocked abstract without a marker,
and only the ten straps shorted there, so the lanes are held by the
hand-off check and the trial's own check, not by the router.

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
     - 416.8 to 484.0 ps
     - 385.1 to 445.2 ps
     - 294.6 ps
   * - TT
     - 302.8 to 350.2 ps
     - 276.1 to 318.4 ps
     - 214.8 ps
   * - FF
     - 237.9 to 274.0 ps
     - 213.9 to 245.9 ps
     - 169.9 ps

What the cluster must time against them:

- The AXI and sideband ports belong to ``clk_half``. The cluster clocks its
  side of them with ``clk_half_out``, never with a divider of its own,
  because only the forwarded clock carries the block's phase.
- The PHY samples the lanes and ``phy_valid`` on the rising edge of
  ``clk_quarter_out`` after the one that launched them. At the pins, with
  a minimum output delay of 0, the 8 ps hold uncertainty and the derates,
  the lanes' hold slack against the forwarded edge is 91.9 ps (SS), 59.7 ps
  (TT) and 40.9 ps (FF). The wire from the pin to the PHY may therefore
  delay ``clk_quarter_out`` by at most 40.9 ps more than any lane, less the
  PHY's own hold time.
- The retire buses are launched by the cluster on ``clk_core``. The cluster
  must balance its launch registers to the block's mean register clock in
  the table above.

Note that the timing models carry no arc from ``clk_core`` to either
forwarded port, since the model writer does not follow a generated clock.
At the top, each forwarded clock must be declared as a generated clock on
the block's pin with the latency from the table, or the top must be timed
flat with the netlist and SPEF.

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
passes through a two-flop synchronizer on its own clock. The divided clocks,
and so both forwarded clocks, stand still while ``rst_n`` is asserted. At
power-on ``clk_core`` must run, ``rst_n`` must be released first, and the
three domain resets must stay asserted for at least 8 ``clk_core`` cycles
after it. While a domain is in reset its ports accept nothing. A reset of
any one domain is a loss for every core, and a ``clk_half`` reset also
clears ``CTRL.TRACE_EN``.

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
``scan_clk``. Each chain ends on a register with a reset, so ``scan_out``
is known after power-on. The chip's test controller must hold both pins low
in functional mode, because the functional timing views are valid only
under that case. There is no capture mode in the constraints.

``scan_chains.txt`` is the tester's description of the chains. Each chain
holds 477 flops, and ``scan_out`` gives the complement of the bit shifted
in. Chains 0 to 7 and 15 hold rising-edge flops only and take 477 shift
cycles. Chains 8 to 14 start with falling-edge flops, which take a bit in the
cycle it is applied, so they take 476. A flop's polarity says whether it
holds the bit or its complement. On run 10's views it alternates along every
chain, since each flop drives the next from its inverted output and no chain
passes an inverter. ``make handoff-scan`` shifts every chain of the hand-off
netlist against this file and the pin order, and reads every flop's value
against it. All 16 chains passed on run 10's views.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with its pins on five M9
straps each, 1.6 um wide, from y = 2.15 to 181.45 um. The straps repeat
every 21.6 um, with ``VDD`` centred at x = 9.36, 30.96, 52.56, 74.16 and
95.76 um, and ``VSS`` at 6.16, 27.76, 49.36, 70.96 and 92.56 um. The top's
grid must join every strap, as sign-off fed each rail over all five.

The specification's limit of 3% static IR drop per rail applies to this
block alone. Run 10 measured 2.836% on ``VDD`` (19.8 mV) and 2.616% on
``VSS``, with ideal supplies at the M9 pins, 68.3 mW on the sustained
workload and 2.0 mW for each macro. In a hierarchy the drop of the top's
grid up to these pins adds to the block's own, so the chip's limit is
shared between the levels, and the block already takes these figures of it.

Port budgets
------------

Every budget is counted from the mean clock arrival at the block's port
registers, except the PHY, whose budget counts from ``clk_quarter_out`` at
its pin. Sign-off drove every input from a ``BUFx4_ASAP7_75t_L`` and loaded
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
     - ``clk_half``, 2.0 ns
     - 1000 / 0 ps
     - 1000 / 0 ps
   * - sideband
     - ``sb_*``
     - ``clk_half``, 2.0 ns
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

Known limits
------------

- The macro cell ``fakeregfile_128x64`` is empty in the GDS, because the
  platform ships no layout for it. The integrator must place the real
  macro's layout there before tape-out, and the macro's timing is an
  estimate from its typical view.
- The timing models lack the forwarded clock arcs, as described under
  Clocks, and they leave out the ``set_max_delay`` and ``set_false_path``
  exceptions on ``scan_out``, which makes those arcs tighter than signed
  off.
- The timing models cover the ``func`` mode only. Shift mode is given by its
  SDC with the netlist and SPEF.
- The abstract has been routed against only at the trial top, by one
  router, which also accepted a pin left under an obstruction. Another
  router may read the lanes differently, and no top with its own cells or
  signals crossing near the block has been routed.
- The mode SDC files resolve each budget's reference pin at the slow corner,
  where sign-off resolved it at each corner. The read-back's SS setup slack
  is 7.3 ps below run 10 (6.5 ps below run 09), and that difference has not
  been traced.
- Equivalence of the hand-off netlist with the RTL is proved by ``make
  handoff-equiv`` (run 10's views: equivalent, in 14 s) with ``scan_en``
  held low and ``scan_out`` left out on both sides, since the RTL ties the
  scan outputs to zero. Shift mode is not compared.
- The forwarded clock latencies in the table were read with the 10 fF load
  of sign-off. A longer wire to the cluster or the PHY adds to them.
