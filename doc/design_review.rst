Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was worked as a concrete failing case. The table keeps
the case, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=...``) and are listed in ``verification.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With ``clk_half`` on counter bit 0 and ``clk_quarter`` on bit 1,
       ``clk_quarter`` rises on a falling edge of ``clk_half``. Funnel to
       export paths then have 1 ns, while divided clocks that start at 0 are
       timed at 2 ns.
     - high
     - ``clk_half`` is the inverted bit 0, so both divided clocks rise on the
       01 to 10 step. The generated clocks use ``-edges`` that match.
     - Phase assertion on ``clk_half_out`` and ``clk_quarter_out`` at every
       ``clk_core`` edge after ``rst_n``, in every bench run. A funnel to
       export path in the placed timing report with a 2 ns requirement.
   * - DR-02
     - Periodic sync, timestamp and an address against ``pc`` in one group
       need 26 to 34 bytes, more than the 24 candidates, so at 12 bytes a
       core never resyncs after an overflow.
     - high
     - Sync and timestamp never share a cycle, a group has at most one
       address event, and the worst cycle is 20 bytes at every width.
     - ``test=directed``: sync group with an indirect target that differs
       from ``pc`` in all six bytes, with overflow and trigger pending.
       Model unit test of the worst cycle.
   * - DR-03
     - Records filled across groups hold a lone 3-byte packet for 40 cycles,
       while a record per cycle puts one byte in each word and overflows the
       FIFO.
     - high
     - Each cycle's bytes are written into the open record through the write
       mask, with the header rewritten. The record is published when full,
       after ``CLOSE_CYCLES``, on flush or disable. Held atoms wait at most
       one cycle.
     - ``test=latency``: retire to lane latency of every group with
       ``CLOSE_CYCLES`` at 1, including a lone branch followed by idle
       cycles.
   * - DR-04
     - The export figure cannot fail, and a 12-byte record per 16-byte beat
       gives 3.0 GB/s while ``phy_valid`` is high on every beat.
     - high
     - Records are packed by lane word at 12 and 20 bytes, ``phy_valid`` is
       per lane, and ``export_gbps`` counts record bytes over a fixed window
       with every FIFO backlogged.
     - ``test=sustained`` prints ``FIGURE export_gbps``, held at 4.0 or more
       by the sign-off limits.
   * - DR-05
     - A drop decided in stage 5 after the reference moved in stage 2 makes
       the next group compress against an address that was never sent.
     - high
     - Admission in stage 2 from registered counts. A dropped group changes
       no reference or atom state, and the first admitted group carries
       overflow and sync.
     - ``test=overflow``: back-to-back indirect branches while the FIFO is
       full, decoded against the expected stream.
   * - DR-06
     - With the divider held in ``rst_n``, the divided-clock synchronizers
       see no edge. With trace enable at 0 every gate is closed, so FIFO
       pointers and ``phy_valid`` come out unknown.
     - high
     - ``rst_n`` resets only the divider and is released first. Every clock
       gate is forced open while any domain reset is asserted.
     - Power-on order in every bench run. Four-state reset simulation of the
       netlist.
   * - DR-07
     - A ``clk_half`` reset empties a FIFO that holds half of a sync, and
       the decoder misparses what follows. A core reset leaves trace on with
       no new sync.
     - high
     - A reset of any domain is a loss for every core. Slices drop groups
       until all domains are out of reset and the timestamp is valid, then
       restart with overflow, sync and timestamp in a flagged record.
     - ``test=reset_core``, ``test=reset_half``, ``test=reset_quarter``:
       each reset alone in mid-traffic, then an access in the first cycle
       after it ends.
   * - DR-08
     - Trace disable gates the export with a beat on the lanes, so the beat
       is taken again, and records stay in the FIFOs.
     - high
     - Disable stops capture and publishes open records. Read, funnel and
       export gates stay open until every FIFO is empty and ``phy_valid`` is
       low. Forwarded clocks are never gated.
     - ``test=enable``: disable and re-enable in mid-traffic, checked for
       loss and duplicates.
   * - DR-09
     - Enable registers clocked beside the root gates are about 250 ps early
       against the leaves, far over the 80 ps skew limit.
     - high
     - The enable and synchronizer registers of ``clk_core`` and
       ``clk_half`` hang on lines of delay cells that are trimmed to their
       clock's mean arrival on extracted wires (run 45: 297.0 to 297.4 ps
       on ``clk_core``, whose registers span 284.1 to 305.2 ps; 333.8 ps on
       ``clk_half``, 331.1 to 370.4 ps); those of ``clk_quarter`` and the
       falling-edge ``quarter_level`` sit on balanced leaves of the ungated
       tree. The enable is timed as a clock-gating check.
     - Skew and insertion script on the routed database, gating checks in
       the sign-off timing report.
   * - DR-10
     - A free-running ``wclk`` costs about 4.3 mW per macro against the
       2.0 mW that the IR budget assumes.
     - medium
     - Each macro has its own write and read clock gate, enabled only on an
       access.
     - Per-macro power on the sustained workload, and IR drop at sign-off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - SR-1
     - After an overflow, the free byte count includes the open record's
       lanes, which the flagged record then throws away, so a 26-byte restart
       overruns an unread record.
     - high
     - Admission counts only whole free records, and allows for the
       timestamp after a sync and one early close of the open record.
     - ``test=overflow``, with a flush right after the overflow.
   * - SR-2
     - A ``clk_quarter`` reset alone loses a record held in the export while
       no slice marks the loss, so the decoder joins unrelated payload.
     - high
     - A reset of any domain is a loss for every core (see DR-07).
     - ``test=reset_quarter``.
   * - SR-3
     - A one-sided reset of an idle FIFO whose other side is clock-gated
       leaves that side's pointer, and stale records come out.
     - high
     - Every gate is forced open while any domain reset is asserted, and
       both pointers are cleared by any domain reset.
     - ``test=reset_half`` and ``test=reset_core`` include a reset while
       trace is disabled and the FIFO clocks are gated.
   * - SR-4
     - The retire inputs have a minimum delay of 0 ns, so the capture
       registers need hundreds of picoseconds of hold buffering, about 9,600
       buffers that also toggle while trace is disabled.
     - medium
     - Held in part. The port budgets count from the mean clock arrival at
       the capture registers, so the need is far smaller than the case
       states. The routed block (run 45) carries 1,429 delay cells between
       the 480 retire pins and their capture registers (3.0 a bit, at most
       4), from the 5% derate on the capture clock, the register's hold
       time, the 8 ps uncertainty and the flow's 20 ps hold margin on port
       paths (992 in run 10). Idle standard-cell power, with retire traffic
       on every bus, measured 3.3% of the sustained figure against the 15%
       limit (run 45), so the falling-edge capture stage was not added.
     - Hold slack of the ``rt*`` inputs in the sign-off timing run,
       ``scripts/input_delay_cells.py`` on the hand-off netlist, and
       ``make power-ratio`` with ``+test=idle``.
   * - SR-5
     - With a short ``SYNC_PERIOD`` and 16-byte groups the skid buffer
       fills while the FIFO has room, and bytes are lost mid-packet.
     - high
     - Admission also requires that the skid buffer can take the worst-case
       spill of the group, its timestamp and the groups in flight.
       ``SYNC_PERIOD`` acts as 16 at least.
     - ``test=enable``: ``SYNC_PERIOD`` written as 2, then each core alone
       retires a group with a top-byte target in every cycle for 150 cycles
       while its FIFO is nearly empty, and no group may drop. With the
       minimum taken out, the run fails on the sync distance and on groups
       dropped with the FIFO far from full; with the skid bound taken out as
       well, the streams break part way through a group.

Revision 2 review
-----------------

The changes of revision 2 were reviewed before any ECO work, against the
requirements, the plan and the frozen design of release 1.3, with ordinary
operation, limits and mode changes, and budgets worked together.

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - A write-back lands while another domain is in reset. The slice's
       request is masked by ``rst_any`` and its toggle copies have no reset,
       so the request is used up. Software reads 5000 from ``LOST2`` and
       writes back 5000 during a ``clk_quarter`` reset. The write gets
       ``OKAY``, ``LOST2`` keeps 5000, and the next read reports those drops
       again.
     - high
     - The request is masked only by the ``clk_core`` reset. A toggle change
       made by a ``clk_half`` reset subtracts the value that the same reset
       zeroed.
     - ``test=reset_quarter``: a write-back to ``LOST1`` during the reset,
       which must read 0 after it, and one to ``LOST2`` in the first cycle
       after the release. ``test=reset_half``: a write to ``LOST1`` that
       fires as ``rst_half_n`` is asserted, so that the reset meets the
       value on its way, after which ``LOST1`` must read 0 or its old count.
       ``test=reset_core``: the same write-backs, with both counts 0 after
       the reset.
   * - DR-12
     - A read accepted in the ``clk_half`` cycle after a ``LOSTn`` write
       takes the count before the subtraction lands. ``LOST0`` reads 1000
       and 1000 is written back, a read in that window returns 1004, and its
       write-back of 1004 leaves 0, so software sums 2004 for little more than
       1004 drops.
     - medium
     - ``axi_arready`` is held low for two ``clk_half`` cycles after a
       ``LOSTn`` write fires, so a read accepted after the write sees the
       new count. The interface's table of requests that meet states it.
     - ``test=overflow``: on each core a read presented in the cycle in
       which a ``LOSTn`` write is accepted, with full and partial strobes,
       the slice clock running and then gated, must return the count less
       the strobed value.
       ``test=reset_core`` and ``test=reset_half``: the same on ``LOST3`` in
       the first cycle after the reset. Every run fails on ``axi_arready``
       high in the two ``clk_half`` cycles after a ``LOSTn`` write.
   * - DR-13
     - With the count loaded as ``count - value + dropped``, a write of 0
       to a saturated count with a drop in that cycle gives
       ``0x1_0000_0000``, stored as 0. Without the drop the load clears the
       saturation flag, and the next drop wraps the count to 0. A write-back
       of ``0xFFFF_FFFF`` that always leaves 0 contradicts the drop rule.
     - medium
     - The count loads ``min(max(count - value, 0) + dropped,
       0xFFFF_FFFF)`` and the flag is set from the loaded count. A
       write-back of ``0xFFFF_FFFF`` to a saturated count leaves 1 with a
       drop in that cycle.
     - ``make eco-saturation``: slice 0's count forced near
       ``0xFFFF_FFFF`` and carried to saturation by drops, then writes of 0,
       ``0xFFFF_FFFF`` and ``0xAABB_CCDD`` with strobes ``0110``, each with
       and without a drop in the landing cycle, checked cycle by cycle.
       ``test=overflow``: write-backs under overload, where the read after
       one must count the drop in the landing cycle. Model unit tests of the
       same six writes to a saturated count and of a write-back of
       ``0xFFFF_FFFF``.
   * - DR-14
     - New flops stitched into the nearest chain fail the scan check, which
       allows chain lengths to differ by one (16 chains of 477 flops). 32 to
       50 new flops at the south centre in one chain make it 509 to 527.
     - high
     - ``lost_subtrahend`` loads straight from ``axi_wdata`` and
       ``axi_wstrb`` in the fire cycle (32 flops, not 50). The new flops go
       into the chains one per chain a round, each into a group of its own
       clock (about two per chain for the ``clk_half`` flops of
       ``te_regs``), with the order rules kept and the hops repaired for
       hold in both modes.
     - Run 53 (``runs/48_revision2_eco.rst``): 169 new flops, 33 in
       ``te_regs`` and 34 a slice with the timing fallback, give chains of
       487 and 488 flops, and the floorplan and scan check, the scan shift
       through every chain of the ECO netlist and the hand-off scan by the
       new chain file pass; hold passes in both modes at every corner.
   * - DR-15
     - Timing repair upsizes an existing driver, such as a ``lost_count``
       flop whose output now also drives the subtractor. In ASAP7 a larger
       drive is a wider cell, so legalization moves it and the frozen
       placement check fails. Holding it in place instead gives an overlap.
     - medium
     - Repair prefers buffers and swaps of the same footprint. The ECO
       stage writes each moved or resized existing cell under ``except``
       with its reason, and a goal of the revision 2 configuration bounds
       the cells moved.
     - Run 53: each ECO stage holds every base cell and every net that no
       new cell touches, so repair buffers and sizes new cells only. The
       frozen check passes with 0 cells moved and 0 resized, and the
       goals bound both at 0.

Run 47 ran these benches on release 1.3's RTL as well. There the checks
of DR-11 fail in ``test=reset_quarter``, those of DR-12 in
``test=overflow``, ``test=axi``, ``test=reset_half`` and
``test=reset_core``, and five of the six saturation cases of DR-13 fail.
The write-backs around a ``clk_core`` reset, the write-back in flight at a
``clk_half`` reset and the reads right behind a write with the slice clocks
gated pass on both revisions, so they do not tell the revisions apart.

Checked with no fault: the value stays stable while any slice can use it
(write fires at least 6 ns apart), a drop in the cycle in which a write-back
lands is counted once, hold on the new path from ``lost_subtrahend`` to the
count registers, and idle power (about 0.05 mW more, estimated, against
0.539 mW in run 45). The setup budget of that path was found tight for
about 190 um with the subtract, clamp and increment in one cycle. In the RTL
each slice registers the difference at the edge that samples its toggle, so
the crossing carries only the wire and the subtract (see the
specification's Timing budgets).

Revision 3 review
-----------------

The revision 3 plan was reviewed before any work, against the requirements,
the plan and the frozen design of release 2.1, with ordinary operation,
limits and mode changes, and budgets worked together.

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Revision 3's patches beside revision 2's in ``eco/`` are picked up by
       revision 2's patch list (``eco/*.patch``). One that sorts first fails
       to apply and stops CI; one that sorts last turns revision 2's tree
       into revision 3's, so runs 53 and 56 are no longer rebuilt.
     - high
     - Revision 3's patches lie in ``eco/rev3/``, applied to a copy of
       revision 2's patched tree in ``build/rev3`` with their own design
       file (``eco/rev3/design.json``) and synthesis folder.
     - The release run (run 59) confirmed the DEF MD5s of runs 45, 53 and
       56 before the sign-off runs and rebuilt revision 3's to run 58's
       (``runs/59_release.rst``).
   * - DR-17
     - Spare outputs were placed with no pin-access test. With every other
       wire held, a via on a used spare's output or on a base input that
       changes net can sit under held M2, and the router then lands
       elsewhere and shorts.
     - high
     - A spare is used only if its output and needed inputs pass the
       placement's pin-access test against run 56's wiring. A rewired base
       input keeps the old net's landing, and every net whose wiring
       changes is a planned changed net and counts in the goal.
     - Run 58: ``spare_g41_ao32`` fails the test on its output and is not
       used. The first routing round landed ``_29730_/A3`` 72 nm from the
       old via, and the landing check fed it back as a blockage; the final
       DEF lands all three rewired inputs on the old vias (``landing.txt``).
       The marker check finds only run 56's 5 markers, sign-off DRC passes
       and ``nets_rerouted`` is held to the plan's 14.
   * - DR-18
     - An OR into the ``D`` of ``write_resp_q[1]`` bypasses the
       ``write_fire`` enable and the reset: with ``axi_bready`` low and the
       next address ``0x004`` on the bus, ``axi_bresp`` turns from ``OKAY``
       to ``SLVERR`` while ``axi_bvalid`` is high. Read data bit 8 has the
       same fault through ``read_index``.
     - medium
     - The write term goes into the value that ``write_fire`` loads (input
       ``A3`` of the enable multiplexer) and the ``ID`` select into
       ``read_value[8]`` ahead of the read capture.
     - The bench cases with ``axi_bready`` and ``axi_rready`` held low and
       the next address on the bus (verification, Revision 3), and the
       sign-off command's equivalence of the layout with revision 3's
       resynthesized netlist (run 58: 6 of 6).
   * - DR-19
     - ``read_value[8]`` also merges ``lost_count[0..3][8]``, ``clk_core``
       registers captured by ``clk_half`` 1 ns later. An OR at read data
       bit 8 adds a gate and wire to those paths, and no cell can be
       resized.
     - medium
     - The ``ID`` select goes into a branch of the bit-8 multiplexer that
       carries only ``clk_half`` signals. The netlist has no such OR
       branch, so it goes into both inputs of the ``SYNC_PERIOD`` term.
     - Run 58's table of every path through a changed net at SS and FF
       against run 56 (``runs/58_rev3.rst``), and sign-off setup and hold
       at every corner.
   * - DR-20
     - ``make signoff`` runs its parts with ``-j 3`` at five cores each. A
       fourth part queued behind them adds about an hour, and as a fourth
       make it puts 20 threads on 15 cores.
     - medium
     - Each of the four parts has a planned slot and core share, and the
       release run has 2 h 30 min.
     - The release run's time in its record: run 59 ran the four parts
       side by side on 15 threads and ended after 62 min 35 s
       (``runs/59_release.rst``).

Release 3.1 review
------------------

The release 3.1 plan, a bench that catches what further mutant draws leave
with the design unchanged, was reviewed before any work, against the
requirements, the plan and the released project, with ordinary operation,
limits and mode changes, and budgets worked together.

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A new check adds an AXI read to the common preamble or ahead of the
       windows of ``test=sustained`` or ``test=idle``. The window starts
       (210 and 429 ns) move by 8 ns or more against a 2% record band, the
       power figure moves with them, and a poll inside the idle window
       breaks the idle condition of the idle-power target.
     - high
     - The preamble and both power runs keep their stimulus and windows, and
       new checks there only watch. Coverage and mutant figures are renewed
       by a ``--record`` run of each configuration on the final bench.
     - The four ``--record`` runs of run 60 gave window figures of 210, 2210,
       429 and 1433 ns and 4 GB/s, and left ``runs/signoff.csv`` as it was;
       the record check of each configuration in the release run (run 61).
   * - DR-22
     - The bench grows toward the 40 s ceiling. Gate-level simulation and the
       mutant check repeat it in every sign-off run, so doubling it adds 15
       to 20 minutes to each part and uses up the release run's slack.
     - high
     - Simulated time grows by at most half. One configuration's gate-level
       and mutant checks are timed on the new bench before it is adopted,
       and the core shares are planned again if needed.
     - The bench went from 117 to 133 us. On release 1.3 at four cores,
       gate-level simulation took 170 s before and 178 s after, the mutant
       check 274 s and 287 s (verification, Release 3.1), so the shares
       stay 3, 4, 4 and 4; the release run's time in ``runs/61_release.rst``.
   * - DR-23
     - A check written from the specification fails on release 1.3's RTL.
       Through the revision patches it fails every configuration's bench and
       gate-level simulation, the mutant check cannot run, and the release
       would be SIGNOFF OPEN.
     - high
     - A check that finds a fault runs outside the sign-off bench as a make
       target of its own that reports the miss. The fault is listed and goes
       to this table for a later revision.
     - Release 3.1 ran the check outside the sign-off bench and reported
       the miss on releases 1.3 and 3.0. Revision 4 stretches a short
       domain reset inside the block, and the check is in revision 4's
       ``reset_quarter`` run, where it fails on revision 3's RTL and passes
       (run 62, verification, Revision 4).
   * - DR-24
     - A loss-count check of revision 2's subtraction fails on release 1.3,
       where a write clears the count, and would be thrown away under a rule
       that every check passes on every release. The bench patches apply
       with the default fuzz, so a hunk can land in look-alike code.
     - medium
     - Each check goes into the bench of the earliest release with the
       behaviour and still fails on the release before it. The bench
       patches are made again against the new base and applied with no
       fuzz, with their sums committed.
     - The write-back check in revision 2's bench fails on release 1.3's RTL
       (reads 6 where the rule gives 421). Make applies every revision patch
       with ``--fuzz=0`` and checks ``eco/patches.sha256``, seen to fail on a
       changed and a missing sum; a hunk that default fuzz put into the end
       of another task is refused with no fuzz.
   * - DR-25
     - A directed skid-admission run or another random seed is added, but
       each design file already has twelve runs, the command's limit, so the
       design check fails on every configuration and in CI.
     - medium
     - New checks go into existing runs. The three design files change
       together, and the retire-to-FIFO-write check, which reads the run
       list, runs again.
     - The design files keep their twelve runs unchanged and the design
       check passes 14 of 14 on each configuration (run 60); the release
       run's retire-to-FIFO-write checks on the new bench (run 61).

Revision 4 review
-----------------

Revision 4 changes the reset reach, the capture enable and the source of the
beat phase, and is laid out anew, so its plan was worked through the same
way before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - A ``clk_half`` reset that one edge samples ends in te_regs, which
       clears ``flush_toggle`` at that edge, while the funnel, reset by the
       same edge, copies the toggle's value from before it. With an odd
       number of answered flushes the copies differ after the reset and a
       flush runs with no request.
     - high
     - ``rst_any`` holds a ``clk_half`` reset for one more ``clk_half``
       edge, at which the funnel, still in reset, copies the cleared
       toggle. A request that te_regs takes at that edge changes the toggle
       after the copy and is answered (by reasoning, no run drives it).
     - The one-edge ``clk_half`` resets of ``reset_half`` after an answered
       flush give no ``sb_flush_done`` (run 62); the same check fails on
       revision 3's RTL.
   * - DR-27
     - The beat phase from a ``clk_quarter`` toggle is restarted by a
       ``clk_quarter`` reset. The toggle is held at 0 across a
       ``clk_quarter`` edge, so in the ``clk_half`` cycle after it the phase
       is wrong, and a funnel out of reset would hand a record on the wrong
       beat.
     - high
     - Only ``rst_quarter`` resets the toggle, and the ``clk_half``
       registers still see ``rst_quarter`` high at the ``clk_quarter`` edge
       that ends the wrong cycle, so the funnel is in reset through it. The
       ``clk_core`` and ``clk_half`` resets leave the toggle running.
     - ``reset_quarter`` checks every record on the lanes after each
       ``clk_quarter`` reset (run 62).
   * - DR-28
     - Capture samples ``TRACE_EN`` on the slice clock. A slice whose clock
       has gated off opens one cycle after ``TRACE_EN`` is set, so it starts
       one group later than a running slice, and stops one group later too
       if it is only held open by the request.
     - medium
     - Capture takes ``trace_en_core``, a ``clk_core`` register on the free
       clock, which the slice clock request also includes, so every slice
       starts and stops at the second ``clk_core`` edge after the accepting
       edge.
     - The capture start and stop check of ``enable`` with two slices
       running and two gated (run 62); it fails on revision 3's RTL.
   * - DR-29
     - A new layout sizes its outline from its own netlist. Revision 4's
       netlist holds revision 2's write-back logic, 4,963 um2 against the
       frozen 4,597, so the outline grows to 103.90 x 187.11 um and the die
       area to 19,440 um2 against the 18,740 um2 that the outline froze.
     - high
     - The outline is sized for the frozen netlist's cell area
       (``OUTLINE_CELL_AREA``), so revision 4 keeps release 1.3's outline,
       floorplan and pin plan and starts at 55.0%.
     - The sign-off goals and the floorplan check (run 62).
   * - DR-30
     - The divider's reset synchronizer hangs on the ``clk_core`` delay
       line at the mean ``clk_core`` arrival, about 236 ps after the divider
       it resets, and ``half_phase`` sampled the divider, a pair of about
       309 ps, so two register pairs break the 80 ps skew target while the
       clock report sets them aside.
     - high
     - The synchronizer is clocked from the root net beside the divider,
       the beat phase comes from the divided clocks, and the clock report
       judges every register pair that a data path joins, the registers
       ahead of the trees included.
     - ``make rev4-clock-report`` (run 62).
