Macro read clocks
=================

Run 10 gave ``clk_half`` 70.8 ps of skew against 80 and 413.7 ps of
insertion against 420 at SS. Both came from the 16 macro read clock pins,
which arrived at 401.7 to 413.7 ps while the ``clk_half`` registers spread
from 342.9 to 364.3 ps.

Cause
-----

Each read clock gate was taken off the tree while it was built and then
hung on the leaf net of the falling-edge input registers that enable it. Its
own delay then came after the leaf. On run 10's database, at SS with the
extracted parasitics:

.. code-block:: text

   u_slice0/u_fifo/u_mem1/u_macro rclk 412.7   gate CLK 349.4
     <- clkbuf_leaf_0 (BUFx6f, 19 loads)      343.1
     <- clkbuf_2_0__f (BUFx6f, 3 loads)       304.5
     <- u_clocks/u_gate_rd0 (ICGx5)           266.7

The leaf buffer took about 38 ps and the ``ICGx4`` read gate with the
macro's 25 fF clock pin about 63 ps, so the read clock followed the
registers of its own leaf by the gate's whole delay.

Fix
---

The read gate now hangs one level above the leaf, on the net that feeds the
leaf buffer (``flow/cts.tcl``), so that its delay takes the place of the
leaf buffer's. The write clock gates are balanced by the tree builder and
stay as they were. The divided clock balance ahead of the ``clk_core`` tree
was changed in the same commit: it now takes, each time, the largest of a
delay cell and three buffer sizes that brings the mean ``clk_core`` register
clock closer to the divided clocks, within 333 ps by the placement estimate.
With one fixed buffer size of about 25 ps it either stopped one cell short,
which left the crossing pairs at 81.9 and 86.8 ps against 80 on a trial
database, or passed the old 340 ps estimate.

Results
-------

Clock report of run 11 (commit ``210e400``), at SS from the ``clk_core``
pin, with extracted parasitics:

.. code-block:: text

   domain       registers macro pins  earliest    latest    skew   limit  verdict
   clk_core          5924         16     287.9     312.1    24.2     350  pass
   clk_half          1536         16     349.9     390.1    40.2     420  pass
   clk_quarter        170          0     341.1     346.9     5.8     420  pass
   clk_half     clk_core       3956       70.3  u_slice3/u_fifo/read_count[6]$_SDFF_PP0_ -> u_slice3/u_asm/spare_records[9]$_DFF_P_ (pass)
   macro clock pins on clk_core: 16, 296.5 to 305.1 ps, judged in the domain above
   macro clock pins on clk_half: 16, 371.7 to 390.1 ps, judged in the domain above

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Limit
   * - ``clk_half`` skew
     - 70.8 ps
     - 40.2 ps
     - 80 ps
   * - ``clk_half`` insertion
     - 413.7 ps
     - 390.1 ps
     - 420 ps
   * - macro read clock pins
     - 401.7 to 413.7 ps
     - 371.7 to 390.1 ps
     -
   * - ``clk_core`` skew
     - 26.1 ps
     - 24.2 ps
     - 80 ps
   * - ``clk_core`` insertion
     - 335.1 ps
     - 312.1 ps
     - 350 ps
   * - ``clk_quarter`` skew
     - 5.8 ps
     - 5.8 ps
     - 80 ps
   * - ``clk_quarter`` insertion
     - 347.6 ps
     - 346.9 ps
     - 420 ps
   * - worst crossing pair
     - 48.7 ps
     - 70.3 ps
     - 80 ps
   * - idle standard-cell power
     - 3.5%
     - 3.3%
     - 15%

``clk_half`` now keeps 39.8 ps under its skew limit and 29.9 ps under its
insertion limit, and every other domain keeps at least run 10's margin.
``clk_core`` has 37.9 ps under its insertion limit, 23 ps more than in run
10. The balance stopped after one delay cell, 57 ps of mean arrival short of
the divided clocks by the estimate, because a second cell of any size would
have passed the 333 ps estimate. The worst crossing pair moved from 48.7 to
70.3 ps for that reason, and stays under the 80 ps limit.

Attempts that failed
--------------------

The tree builder's own ``clk_core`` skew changes with the placement, which
the new power grid and the scan order moved. It was 16.3 ps before routing
in run 11 and 17.4 ps in run 10, but 29.4 ps in an earlier trial build,
whose routed skew was 31.6 ps. Two changes were tried on that build and
taken out again:

- Leaf clusters of 16 sinks within 20 um, for the macro write registers,
  which stand on long leaves along each macro's pin edge: 43.0 ps.
- Delay cells at the gates of the earliest gated branches, chosen on the
  placement estimate: 52.7 ps, because the estimate misread the routed
  branches by up to 15 ps.
