Trial top against the abstract
==============================

Run 10's abstract obstructed every layer the block uses (M1 to M9) over the
whole die, with every pin inside the obstruction on its own layer, and no top
had been routed against it. We rewrote the abstract and routed a small top
against it, first on run 10's routed database and then on run 11's.

Change
------

The hand-off abstract is now written in two steps (commit ``28d90dc``). The
router writes the fully blocked abstract as before, and
``scripts/abstract_lef.py`` cuts a lane on each signal pin's layer from the
pin out to its edge, 0.072 um clear of the pin on each side and beyond its
inner end. M8 and M9 lose their obstruction and carry the supply straps as
drawn, found by query in the database, as pin shapes. The hand-off check
gained a lane rule (commit ``75e6042``).

.. code-block:: text

   abstract: pin access cut on M4 615, M5 212; supply pins on M8 M9 with VDD 13, VSS 14 shapes
   PASS  lef/access
   hand-off check: 10 passed, 827 ports

Trial top
---------

``make trial-top`` (commits ``30dc99d``, ``291f16a``, ``ebb2bb3``) builds a
top netlist from the abstract with every signal pin of the block wired to a
top port of its name, and routes it:

- The die is 119.34 x 200.88 um. The block sits in R0, as at the cluster,
  8.64 um in from each side. The margin is a whole number of every routing
  layer's pitch, so the top's tracks meet the block's pins.
- The 827 top ports are held to the side of their block pin (482 west, 133
  east, 212 south) and placed by the pin placer on M4 and M5.
- An M8/M9 ring of two 1.6 um bands runs round the block, and M9 straps
  (ten on run 10, twelve on run 11) lie over the block's own, from the
  south band to the north band, with a via
  to the band of their rail. The grid generator cuts a strap at a placed
  block, so the straps are drawn by the script.
- Global and detailed routing on M2 to M7.

The target's own check (``flow/trial_top.py check``) reads the routed DEF,
the abstract and the technology LEF, and fails on a connected block pin that
no top route joins to its top port, a block pin left unconnected, a top port
on another side than its block pin, a top wire over the block's obstruction,
or a marker in the router's DRC report.

On run 10's database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7158 um.
   Total number of vias = 904.
   trial top: 827 signal pins and 10 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction,
   0 DRC markers

The whole target takes about 6 s, and two runs wrote the same DEF. On run
11's database (commit ``210e400``), whose grid has six M9 straps of each rail
over the macro columns, ``make signoff`` ran it again:

.. code-block:: text

   abstract: pin access cut on M4 615, M5 212; supply pins on M8 M9 with VDD 22, VSS 23 shapes
   hand-off check: 14 passed, 827 ports
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7158 um.
   trial top: 827 signal pins and 12 supply straps of u_block connected, 0 unreached,
   0 block pins not connected, 0 top ports off their side, 0 nets over the obstruction,
   0 DRC markers

.. image:: trial_top.png
   :width: 250

``runs/trial_top.png`` is ``build/trial_top/trial_top_small.png`` of run
11, which the target scales from the picture of ``flow/trial_top_picture.tcl`` to 250
pixels wide with ImageMagick's ``convert``. The retire and clock wires are on the west, the PHY wires on the east and the
AXI, sideband and scan wires on the south. The block's M8 straps show through
the grey outline.

Before and after
----------------

The same top was routed against run 10's blocked abstract and against a copy
of the new abstract with one obstruction rectangle laid back over the lane of
``clk_core``:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router markers
     - Pins and straps reached
     - Nets over the obstruction
     - Hand-off lane check
   * - run 10, blocked
     - 10 (M9 shorts)
     - 837 of 837
     - 829
     - fails, 837 pin shapes
   * - lanes cut, ``clk_core`` closed again
     - 0
     - 837 of 837
     - 1 (``clk_core``)
     - fails, ``clk_core``
   * - lanes cut
     - 0
     - 837 of 837
     - 0
     - passes

.. code-block:: text

   violation type: Short
           srcs: net:VDD inst:u_block
           bbox = (17.2000, 8.6400) - (18.8000, 192.2400) on Layer M9

The router reached every signal pin through the blocked abstract, and left a
marker only where the top's straps lay on the block's M9 obstruction. It
routed onto ``clk_core`` through the closed lane without a marker too. The
router therefore does not hold the lanes, and the trial's check looks for
top wires over the obstruction itself, which it was added for
(``ebb2bb3``).

The check was also seen to fail on copies of the routed DEF with the wire
of ``clk_core`` removed, the wire of ``rt0_valid`` ending 12 nm short of its
pin, one ``VDD`` strap removed, the net ``sb_flush`` removed, the port of
``clk_core`` moved to the east edge, and with no DRC report.

Not checked
-----------

- Only this router has read the abstract. A router that keeps to the
  obstruction more strictly than this one has not been tried.
- The trial top has no cells of its own, no signals passing the block and no
  timing. Nothing was routed over the block on M8 or M9, where the abstract
  now leaves room between the straps.
- The top was not merged into a GDS, and no DRC deck, LVS or antenna check
  ran on it. The DRC figure is the router's own.
- The top grid was not analysed for IR drop. It joins the block's M9 straps and
  leaves the block's M8 straps to the block's own vias.
- The grid generator warns (PSM-9098) that the block's supply pins are cut
  off from the ring. It checks before the straps are drawn, and the trial's
  check finds every strap joined.
- The global router printed no overflow figure, and none was read.
