Hold repair by path class
=========================

Run 10 repaired functional hold to a 20 ps margin and put 7,403 repair cells
into a block of 27,160 synthesized cells. The reason given for the margin,
that hold inside a block reads worse in flat timing at the cluster, had no
run behind it. Run 11 sorts the repair cells by the path they serve, tests
the margin under a cluster's clock, and fixes the large classes at their
causes.

Repair cells by class
---------------------

``make hold-classes`` follows every repair cell of the routed block to the
pins it drives, takes all repair cells out again, and times the worst path
through each of those pins with the functional constraints, one corner a
session, with placement-estimated wires. On run 10's database (FF and SS,
slack before repair in ps):

.. code-block:: text

   class                                           cells  area um2   worst FF   worst SS
   scan data, clk_core rising-edge, one leaf        2810     163.8       10.7       33.7
   scan data, clk_core falling-edge, one leaf        962      57.7        9.1       28.3
   retire inputs                                     960      86.9      -51.3      -66.9
   scan data, clk_core rising-edge, two leaves       711      44.7     -134.1     -216.4
   scan data, clk_half rising-edge, one leaf         322      18.8       13.4       38.0
   scan data, clk_core to clk_half                   249      22.6      -32.3      -37.2
   scan data, clk_core falling-edge, two leaves      233      17.0      -46.2      -19.8
   other inputs                                      216      18.1      -13.7        0.5
   scan data, clk_half rising-edge, two leaves       162      10.1      -11.9        1.5
   scan data, clk_half to clk_core                   152       9.4      -31.6        1.1
   data, clk_core rising-edge, two leaves            137       8.0        2.9       28.2
   scan data, clk_quarter to clk_half                132      11.3      -33.2      -31.0
   data, clk_core to clk_half                         76       4.8     -127.6     -234.3
   ...                                               (9 smaller classes, 232 cells)
   all                                              7403     492.7

"Scan data" is a ``QN`` to ``SI`` hop of a chain, "one leaf" a pair of
registers on the same leaf net of the tree. The worst of a class can be a
single path, such as the divider's own sample at -134.1 ps, which has its
own delay cells.

- 4,210 cells sat on scan hops within one leaf whose hold was met by 9.1 to
  21.6 ps at FF before repair. The 20 ps margin alone put them there.
- About 650 cells sat on scan hops from one clock tree into another, where
  the chain order, by location alone, crossed between domains at every
  boundary it met.
- The retire inputs, other inputs and outputs (1,231 cells) are the paths
  the cluster sees.

Scan data pins are timed for hold in ``func`` too. The timer does not make
the ``SI`` check depend on ``scan_en``, and a hop is the same wire between
the same two leaves in both modes, so it is repaired once and both modes see
it. The specification now says so.

Margin under a cluster clock
----------------------------

``make cluster-hold`` times the routed block at FF as signed off, then with
``clk_core`` driven by a weaker cell, and then behind a 300 ps cluster tree
with a 5% early and late spread (285 and 315 ps of source latency):

.. code-block:: text

   run 10 (the outputs with the constraints of run 11)
   CASE as signed off                                internal    13.0  inputs    18.4  outputs   -28.3
   CASE clk_core driven by BUFx2_ASAP7_75t_L         internal    13.0  inputs    18.1  outputs   -28.3
   CASE clk_core driven by INVx1_ASAP7_75t_L         internal    13.0  inputs    17.5  outputs   -28.3
   CASE same, 300 ps cluster tree, 5% spread         internal    13.0  inputs   -12.5  outputs   -28.3

   run 11
   CASE as signed off                                internal     7.3  inputs    16.1  outputs    49.3
   CASE clk_core driven by BUFx2_ASAP7_75t_L         internal     7.3  inputs    15.6  outputs    49.3
   CASE clk_core driven by INVx1_ASAP7_75t_L         internal     7.3  inputs    14.9  outputs    49.3
   CASE same, 300 ps cluster tree, 5% spread         internal     7.3  inputs   -15.1  outputs    49.3

The cluster's tree is common to launch and capture of every path inside the
block, and the timer removes it, so internal hold does not move at all. Only
the inputs, whose launch is outside, lose the spread. The margin is kept
where a cluster moves hold and dropped elsewhere.

Fixes
-----

- Hold is repaired to 10 ps inside the block, which covers the gap between
  the flow's estimates and sign-off (run 09 kept +5.9 ps at FF), and to
  20 ps on the paths from and to the ports (``HOLD_MARGIN`` and
  ``PORT_HOLD_MARGIN``). ``flow/repair.tcl`` repairs every path first, then
  sets the paths between registers aside with a hold exception that lives
  only in the flow's session, and repairs the port paths again.
- Each scan chain keeps the flops of one clock together within each edge
  (``flow/scan_chains.py``), so it crosses between trees a few times, and
  takes the later trees first (``clk_quarter``, ``clk_half``, then
  ``clk_core``), so that each of those hops goes from a later tree into an
  earlier one. A chain now ends on a register with a reset and no enable. The first build
  with the new order ended two chains on lane registers, which load an
  unwritten FIFO word after reset, and the four-state reset check failed on
  ``scan_out[14]`` and ``scan_out[15]``.
- The AXI and sideband outputs are now held against ``clk_half_out`` at its
  pin too, where the cluster samples them. Against that edge run 10 had
  -28.3 ps at FF (``make trial-timing`` gave -40.3 ps at SS). This adds
  about 250 cells on 42 outputs, counted under "outputs" below.

Results
-------

Run 11, routed database of commit ``210e400``:

.. code-block:: text

   class                                           cells  area um2   worst FF   worst SS
   retire inputs                                    1034      80.5      -41.3      -61.8
   other inputs                                      383      31.8      -10.6      -10.9
   scan data, clk_core rising-edge, two leaves       337      19.9     -114.0     -186.5
   outputs                                           246      20.5     -107.1     -122.1
   scan data, clk_core falling-edge, two leaves      227      13.4      -23.7       -1.1
   data, clk_core to clk_half                        172      13.6     -144.5     -252.1
   scan data, clk_half rising-edge, two leaves        61       3.9      -23.8      -12.8
   scan data, clk_core falling-edge, one leaf         57       3.3        9.1       29.2
   data, clk_core rising-edge, two leaves             30       1.7        7.6       32.4
   untimed                                            18       1.5    untimed    untimed
   scan data, clk_half falling-edge, two leaves       17       1.0      -28.6       -2.8
   scan data, clk_quarter to clk_half                  8       0.6      -25.9      -25.0
   data, clk_half rising-edge, two leaves              5       0.3        7.9       57.7
   data, clk_quarter rising-edge, one leaf             2       0.1       68.3      142.5
   scan data, clk_half to clk_core                     2       0.1      -12.8       32.3
   data, clk_core to clk_quarter                       1       0.1       21.3       64.4
   scan data, clk_quarter rising-edge, two leaves      1       0.1        8.4       30.8
   all                                              2601     192.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - hold repair cells
     - 7,403
     - 2,601
   * - delay cells (``HB*``) in the block
     - 7,531
     - 3,225
   * - placed cells (without taps and fill)
     - 36,764
     - 31,964
   * - standard-cell area
     - 5,321.4 um2
     - 5,014.9 um2 (-5.8%)
   * - standard-cell leakage, TT
     - 0.043 mW
     - 0.041 mW
   * - setup slack, func SS
     - +73.0 ps
     - +57.3 ps
   * - hold slack, func SS / TT / FF
     - +31.8 / +21.5 / +12.9 ps
     - +14.9 / +12.7 / +6.5 ps
   * - hold slack, shift FF
     - +11.9 ps
     - +6.5 ps

The trial builds on the way gave 2,925 repair cells with the margins alone
and 2,478 with the chain order by clock, before the AXI and sideband outputs
were held against ``clk_half_out``. With the outputs held too and the clocks
in forward order of their names, a build had 3,177, of them 665 on scan hops
across two leaves of ``clk_core`` and six on one ``clk_core`` to ``clk_half``
hop that then set the worst setup path (+42.1 ps at sign-off). Taking the
later trees first put every hop between trees from a later into an earlier
tree, and gave run 11's 2,601.

Not checked
-----------

- The slack before repair comes from placement-estimated wires on the routed
  placement with the repair cells taken out, not from the flow's own
  database before its repair.
- The cluster test moves only ``clk_core``'s driver and source latency. A
  cluster's own registers on the inputs and outputs were not modelled.
