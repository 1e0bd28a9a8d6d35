Mutants
=======

The sign-off command's mutant check caught 23 of the 30 mutants of its first
draw, against a bar of 26, and 17 of 20 in control logic. The survivors were
answered with better tests, never with a change of the design or the draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now caught by
   * - 12 (all)
     - core root mux select stuck
     - ``+test=shift``: the forwarded clocks follow ``scan_clk``, and with
       ``clk_core`` held high the block still takes AXI writes and groups on
       ``scan_clk``
   * - 30 (all), 107 (control)
     - ``alloc_after_next`` bit 2
     - ``+test=overflow``: a restart that meets a record still open, with
       ``CLOSE_CYCLES`` at 255
   * - 95 (control)
     - ``publish_first``
     - ``+test=overflow``, as above
   * - 32 (all)
     - the export's clock request ignores ``phy_valid``
     - ``STATUS.DRAINING`` read in the second ``clk_half`` cycle after the
       last beat of every drain

With these the check catches 26 of 30 (86.7%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%).

Survivors that no legal input reaches
-------------------------------------

These stay as survivors and are listed here with the reasoning. They were
not hidden by any change.

- 15, 21 and 24 change the skid buffer's admission arithmetic. They matter
  only when the skid check rejects a cycle, and no legal traffic makes it
  reject one: only a sync cycle (20 bytes at most) and the timestamp cycle
  after it exceed the 15 payload bytes a record takes per cycle, syncs are at
  least 16 groups apart, and a restart after a loss waits for a quarter of
  the FIFO. The skid peaked at 19 of its 24 bytes in 30 stress seeds per
  mutant, and the port traces equalled the design's.
- 25 holds one slice's clock request on. The only difference at the ports is
  that a group may be traced one ``clk_core`` cycle earlier after a write to
  ``CTRL.TRACE_EN``, and the specification does not fix the first traced
  cycle.
- 108 removes the reset of a held trigger request. The same reset clears the
  enable that the request needs, so the request can never be emitted.
