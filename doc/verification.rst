Verification
============

The block is verified by a self-checking top-level testbench, a Python
reference model with its unit tests, the sign-off command's function and logic
checks, and a few scripts of our own for what the sign-off command does not
measure. The testbench and the model were written from the specification, not
from the RTL.

Reference model
---------------

``model/te_model.py`` holds the packet and record formats, an encoder (retire
groups to packets, records and lane beats at 12, 16 and 20 bytes) and a decoder
(lane beats to records, packets and events, dropping a part packet on the
overflow flag). ``model/scoreboard.py`` checks decoded events against the
retired groups, and the testbench mirrors it. ``model/test_model.py`` holds
40 tests: round trips at every width with and without drops, the examples of
the specification, the 20-byte worst cycle, the sync group of DR-02, the
overflow rule, and scoreboard tests on bad streams. One test was seen to fail
on a stream with an overflow flag cleared.

``model/gen_cases.py`` writes the directed case files under ``tests/cases``.

Testbench
---------

``tb/centaurus_te_tb.sv`` drives the four retire buses, AXI4-Lite and the
sideband, decodes the lanes and checks every core's stream. It runs in the
sign-off command's Verilator build and in the event-driven simulator, with the same output
in both.

Every run checks:

- the power-on order (``rst_n`` released first, domain resets 12 ``clk_core``
  cycles later),
- the phase of ``clk_half_out`` and ``clk_quarter_out`` at every ``clk_core``
  edge (DR-01),
- the AXI protocol, and a watchdog,
- ``axi_arready`` low in the two ``clk_half`` cycles after a write to
  ``LOSTn`` is accepted, and ``ID`` at version 2 (version 3 and a response
  in the first cycle after each transfer in revision 3's bench),
- lane words (``phy_valid`` filled from lane 0, known header and payload,
  record counts, a flagged record starting with its overflow packet),
- each core's events: every atom, every address rebuilt to 48 bits with the
  shortest length, a sync's ``pc`` naming a group still to come (so nothing is
  duplicated), a group missing only after an overflow, the sync distance, and
  each timestamp taken from ``sb_timestamp`` within 8 cycles of the sync
  group's retire edge and never decreasing.

Drops under overflow are decided by the design's admission, which the bench
does not predict. It accepts any loss that an overflow packet marks, so extra
drops show only in the runs that allow no loss and in the ``LOSTn`` counts.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=sustained``
     - all four FIFOs backlogged, ``FIGURE export_gbps`` over a window of whole
       ``clk_quarter`` cycles in which every FIFO stays backlogged, and the
       power workload
   * - ``+test=idle``
     - trace disabled with heavy retire traffic, lanes quiet for 2000 cycles,
       the idle power workload
   * - ``+test=overflow``
     - DR-05 pairs of far and near targets while full, triggers during
       overflow, flushes while nearly full, ``LOSTn`` write-backs under
       overload and reads right behind ``LOSTn`` writes (see Revision 2),
       the write-backs and the last ``LOSTn`` read against the losses seen,
       the DR-02 pattern on every core
   * - ``+test=reset_core``, ``+test=reset_half``, ``+test=reset_quarter``
     - each reset alone in mid-traffic during a flush, an access in the first
       cycle after release, a flagged first record on every core, and the
       reset again with trace off and the FIFO clocks gated (SR-3), with
       ``LOSTn`` write-backs during and after the reset (see Revision 2)
   * - ``+test=enable``
     - ``SYNC_PERIOD`` written as 2 with a top-byte target in every cycle on
       one core at a time and no drop allowed (SR-5), triggers
       single, merged, while disabled and with no group, DR-08 disable and
       re-enable while draining, flushes single, merged and during disable
   * - ``+test=latency``
     - ``CLOSE_CYCLES`` at 1, directed groups compared byte for byte with the
       model, retire to lane latency of lone groups (DR-03)
   * - ``+test=axi``
     - reset values, strobes, read-only writes, ``SLVERR``, a read and a write
       in one cycle, then bursts in which no group may drop
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic, ``CLOSE_CYCLES``, ``SYNC_PERIOD``, triggers and flushes

Retire to lanes
~~~~~~~~~~~~~~~

``+test=latency`` times lone groups (16 cycles after the last group of their
core, one core at a time, ``CLOSE_CYCLES`` at 1) from the retire edge to the
lane sample that completes them. On this idle design every clock gate behind
the slice's write side is closed, so the path below is the longest one. Each
step counts ``clk_core`` cycles in the hardware, where a register on a shared
edge takes the old value.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reason
   * - retire edge to the macro write of the group's last byte
     - 8
     - the specification's bound (measured 5 to 6, below)
   * - read gate enable
     - 2
     - the first ``clk_half`` edge after the write registers the published
       count's change into the read clock gate's enable
   * - published count on the read side
     - 2
     - the next ``clk_half`` edge, which the gate passes
   * - funnel pop
     - 4
     - the empty flag opens the funnel gate on one edge and the pop is
       registered on the next
   * - record read
     - 4
     - the macro read and the registered record (2 ``clk_half`` cycles)
   * - funnel queue
     - 2
     - one ``clk_half`` edge
   * - export gate enable
     - 4
     - the first ``clk_quarter`` edge after the record is queued
   * - lane register
     - 4
     - the next ``clk_quarter`` edge
   * - lane sample
     - 3
     - the bench samples in the last ``clk_core`` cycle of the beat
   * - second record of the group
     - 4
     - a group of more than 15 bytes can end in a record that follows one of
       its own, and a slice is popped at most every other ``clk_half`` cycle

The sum is 37 cycles for a 16-byte record, and the bench takes that as its
bound, with 4 more at 12 and 20 bytes, where a record may end one beat later.
In zero-delay simulation the first step after the write can take one cycle
less (see Weaknesses), so simulation never exceeds the bound where the
hardware meets it.

On the RTL (``make fifo-latency`` and the sign-off command's bench run, both
at ``6965f47``), the worst of 72 lone groups took 32 cycles: a sync group
whose last byte was written 6 cycles after retire and left in the second of
two records, 26 cycles later. Lone groups in one record took 27 to 30
cycles. The check therefore holds with 5 cycles of margin, 2 of which are the
margin of the FIFO write on its own bound.

Retire to FIFO write
~~~~~~~~~~~~~~~~~~~~

The specification bounds the latency from retire to FIFO write at 8
``clk_core`` cycles when no group spills. The lanes cannot show it, so
``make fifo-latency`` runs every bench run of ``design.json`` on the RTL in
the event-driven simulator with ``tb/te_fifo_write_monitor.sv`` bound into
each slice. The monitor follows each write of the assembler's record register
to the FIFO port and then to the clock edge at which a macro takes it, keeps
every record byte with that edge and whether it came through the skid
buffer, and reports each record as the funnel pops it. The bench matches the
popped records to the records on the lanes by content, so every decoded packet
carries the write edge of its last byte. A group is timed from its retire
edge to the latest write among its sync, atom and address packets, and a
group with any byte through the skid counts as spilled. The bench fails on a
group without a spill above 8 cycles, on a port write that never reaches a
macro, and on a macro write with no port write. The target fails on any
failed run, on a run without the measured line, and on any group or lane
record that could not be timed.

Results at ``6965f47`` (12 runs, 6 s in all):

.. list-table::
   :header-rows: 1

   * - Run
     - Groups without a spill
     - Cycles, best to worst
     - Groups with a spill
     - Worst with a spill
   * - ``sustained``
     - 3828
     - 5 to 6
     - 968
     - 7
   * - ``idle``
     - 0
     - none traced
     - 0
     - none
   * - ``overflow``
     - 6136
     - 5 to 6
     - 4099
     - 7
   * - ``reset_core``
     - 3298
     - 5 to 6
     - 524
     - 7
   * - ``reset_half``
     - 3515
     - 5 to 6
     - 433
     - 6
   * - ``reset_quarter``
     - 2148
     - 5 to 6
     - 372
     - 7
   * - ``enable``
     - 3943
     - 5 to 6
     - 1165
     - 6
   * - ``latency``
     - 204
     - 5 to 6
     - 4
     - 6
   * - ``axi``
     - 1927
     - 5 to 6
     - 1114
     - 7
   * - ``random +seed=1``
     - 5829
     - 5 to 6
     - 1601
     - 7
   * - ``random +seed=2``
     - 5965
     - 5 to 6
     - 1321
     - 7
   * - ``shift``
     - 591
     - 5 to 6
     - 34
     - 6

Over 37,384 groups without a spill the latency is 5 cycles, or 6 where the
group's atoms were held for a cycle, as the slice pipeline gives. No run left
a group or a lane record untimed.

The sign-off command builds the bench from the same files and defines for
the RTL and for both netlists, and differs only in the netlist and the random
start plusargs, so no define can tell the runs apart. Its design check also
fails a bench that reaches inside the design: with the monitor added to the
bench's file list, ``bench/inside`` failed on the ``bind``. The monitor is
therefore kept out of ``design.json`` and only ``make fifo-latency`` compiles
it. Every sign-off bench run, on the RTL and on the netlists, prints
``retire to FIFO write: not measured`` and checks the rest as before. The
flat netlists have no slice hierarchy to bind to in any case. For the same
reason the worst latency is not printed as a ``FIGURE`` line, which the
sign-off command would never see.

The check was seen to fail with the retire bus registered once more in
``te_capture`` (a temporary RTL change, reverted):

- With one extra stage the latency moved to 6 to 7 cycles without a spill
  and 8 with one, so the bound still held. Nine runs passed. ``reset_core``,
  ``reset_half`` and ``enable`` failed, partly on this check, because the
  extra register had no reset and stood on the gated slice clock, so a
  group waited in it while the clock was stopped (up to 429 cycles).
- With three extra stages every run with traffic failed, the latency run with
  ``group 0 retired at 213 written to the FIFO 9 cycles later with no spill,
  bound 8``. The retire to lanes check still passed there (36 against 37),
  so it alone would not have caught the change.

Own checks
----------

These run on the routed database (``make own-checks``), except
``fifo-latency``, which runs on the RTL. Each was seen to fail on a bad
input.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``scan-sim``
     - the routed netlist in shift mode: zeros, ones, a random pattern and
       zeros again through all 16 chains, against the chain plan
   * - ``xcheck``
     - four-state power-on reset of the routed netlist: no control output
       unknown after reset
   * - ``power-ratio``
     - standard-cell power with trace disabled against the sustained
       workload, at the typical corner with extracted parasitics, and each
       macro's power
   * - ``vt-mix``
     - share of SLVT cells among the placed standard cells
   * - ``check-floorplan``
     - outline, utilization, macro array and orientation, keep-outs, pin
       sides, scan chains and routing layers
   * - ``fifo-latency``
     - retire to FIFO write on every bench run of the RTL, as above
   * - ``clock-report``
     - skew and insertion delay per domain, over its registers and macro
       clock pins (write clocks on ``clk_core``, read clocks on
       ``clk_half``), and at every crossing register pair, from the
       ``clk_core`` pin; fails on a macro read clock moved to 430 ps, and
       stops on an arrivals file with no macro pins or a pin listed twice

Hand-off scan
-------------

``make handoff`` also writes ``scan_chains.txt`` from the routed DEF with
``scripts/scan_chain_file.py``: for each chain its ``scan_in`` and
``scan_out`` ports, its flops and shift cycles and the polarity at
``scan_out``, and then each flop in shift order with its cell, edge and
polarity. The script follows every chain through its buffers and inverters
and fails unless the order equals the flow's chain table and every scan flop
is on a chain. It failed on a copy of the table with two neighbouring flops
of chain 2 swapped, at flop 46.

``make handoff-scan`` shifts zeros, ones and a random pattern through all 16
chains of the hand-off netlist with ``scripts/sim/scan_shift.py``. Here the
expected response comes from the chain file alone: its shift cycles and
polarity for each chain, and its ports, which must be in the pin order with
the right direction. In the last 8 cycles of the random pattern the
simulation also reads every flop through its inverted output, and each value
must be the bit that the file's order, edges and polarity put there. The
script then traces each chain in the netlist and compares every flop, edge
and polarity with the file. On run 10's and run 11's views all 16 chains
(7,632 flops) passed, in 8 s on run 10's. Chains 8 to 14 start with falling-edge flops and take 476
shift cycles for 477 flops.

The target was seen to fail on four bad chain files:

- flops 10 and 12 of chain 3 swapped, with the same edge and polarity, so
  ``scan_out`` is unchanged: 8 flop values wrong and the netlist comparison
  failed at flop 10,
- chain 5 cut short by its last flop, with the counts adjusted: 494 wrong
  ``scan_out`` bits and ``477 flops in the netlist, 476 in the file``,
- chain 8 given 477 shift cycles: 512 wrong ``scan_out`` bits,
- the polarity of flop 200 of chain 12 turned: 8 flop values wrong.

``scripts/check_handoff.py`` also fails unless the chain file names its
writer and lists each ``scan_in`` and ``scan_out`` port of the netlist once,
with the right direction. It failed on a copy without chain 7.

Analysis targets
----------------

Five targets read the routed block for the run records and judge nothing,
and ``readback-ports`` holds the hand-off views to sign-off's timing. Each
stops on input it cannot read, as seen on a truncated DEF, a missing sign-off
folder, a constraint file without clocks, a moved DRC marker and an unparsed
line.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
   * - ``hold-classes``
     - every hold repair cell by the class of path it serves, with that
       path's slack once the repair cells are taken out again, at FF and SS;
       ``scripts/hold_classes.py`` stops on a missing table or an unparsed
       line
   * - ``cluster-hold``
     - the worst hold at FF inside the block and at its ports, as signed off
       and with ``clk_core`` brought in by a weaker driver and behind a
       cluster tree with a 5% spread; stops unless all four cases print
   * - ``ir-layers``
     - each rail's static drop from the sign-off run's layout and power,
       again with each layer at a hundredth of its resistance; stops unless
       all 20 cases print
   * - ``south-ports``
     - the worst setup and hold slack of each AXI channel and sideband signal
       at SS, TT and FF, from the hand-off netlist and parasitics under
       ``SOUTH_SDC`` (the functional constraints by default); stops on a
       group with no timed path
   * - ``drc-markers``
     - each ``V6.M7.AUX.2`` and ``V7.M8.AUX.2`` marker of the sign-off run by
       the cut of the routed DEF that it sits on (supply via array or signal
       via, over a macro or over cells); stops on a marker that matches no
       cut or an unparsed line
   * - ``readback-ports``
     - the slack of every endpoint whose worst sign-off path starts or ends
       at a port, timed again from the hand-off netlist, parasitics and that
       corner's constraints, against sign-off's; fails above 1 ps, as seen
       with FF timed under the SS constraints (1.35 ps)

Revision 2
----------

The revision 2 testbench is ``tb/centaurus_te_tb.sv`` with the bench patch
in ``eco/`` applied, and it runs on the patched RTL in the build folder's
copy of the tree. ``make eco-function`` runs the sign-off command's lock,
design and bench checks on the revision 2 configuration, with the same
twelve runs as release 1.3.

The model patch adds the ``ID`` value, the strobe mask and the loss count of
each slice, one ``clk_core`` cycle a step, and ``model/test_loss_count.py``
with 34 unit tests: the ``ID`` at each width, strobe masks, the count rule
on nine cases, drops up to saturation, the six writes of the saturation
bench below, a write-back of a saturated read, read and write-back pairs
under random drops that must sum to the drops, a drop in the landing cycle,
a ``clk_half`` reset with a write in flight, and that only a ``clk_core``
reset zeroes the count. With them the model holds 74 tests, and all 74
passed on a copy of the model with the patch applied.

The bench patch adds these checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision 2 checks
   * - every run
     - ``ID`` reads ``0x5445_02nn``, and ``axi_arready`` stays low in the
       two ``clk_half`` cycles after a ``LOSTn`` write is accepted
   * - ``+test=overflow``
     - rounds on each core in turn while the FIFOs overflow: two reads of
       ``LOSTn``, a write-back of the second, two more reads. Where both
       pairs of reads show a drop in each cycle, the read after the
       write-back must equal the ``clk_core`` cycles since the read that was
       written back, which counts the drop in the landing cycle. Each core
       needs at least two such rounds.
   * - ``+test=overflow``
     - on each core a write to ``LOSTn`` with a read of it presented in the
       cycle in which the write is accepted, with strobes ``1111``, ``0001``,
       ``0010`` and ``0000`` while the slice clocks run, and ``1111``,
       ``0011``, ``0010`` and ``1000`` with trace disabled and the clocks
       gated. The read must return the count less the strobed value,
       stopping at 0. Writes to two ``LOSTn`` registers back to back (cores
       2 and 3 while the clocks run, 0 and 1 while they are gated) must each
       subtract their own value.
   * - ``+test=overflow``
     - 5000 cycles of overload with no write-back, so that each count
       passes 4095 and its increment carries into bit 12, and at the end the
       values that the bench wrote back and the last read of each ``LOSTn``
       must add up to the losses that the stream shows
   * - ``+test=axi``
     - on each core, a write of each single-bit value to ``LOSTn`` at a
       count of 0 with a read right behind it, which must return 0, then a
       write of ``0xFFFF_FFFF`` to ``LOST2``
   * - ``+test=reset_core``, ``+test=reset_half``, ``+test=reset_quarter``
     - cores 1 and 2 stop shortly before the reset, so that no drop moves
       their counts. ``LOST1`` is written back during the reset, or, for
       ``clk_half``, by a write that fires as ``rst_half_n`` is asserted.
       ``LOST2`` is written back in the first cycle after a ``clk_core`` or
       ``clk_quarter`` reset. ``LOST1`` must then read 0, or 0 or its old
       count after a ``clk_half`` reset, and ``LOST2`` 0, or its old count
       after a ``clk_half`` reset, which does not write it.
   * - ``+test=reset_core``, ``+test=reset_half``
     - with trace off and the FIFO clocks gated, half of ``LOST3`` is written
       back in the first cycle after the reset with a read right behind it,
       which must return 0 after a ``clk_core`` reset and the other half
       after a ``clk_half`` reset

Loss count saturation
~~~~~~~~~~~~~~~~~~~~~

A saturated count takes 2\ :sup:`32` drops through the ports, so
``make eco-saturation`` runs a bench of its own, ``tb/loss_count_tb.sv``
from the bench patch, on the patched RTL in the simulator. At the start of a
loss run, in which core 0 drops all its groups, it forces slice 0's
``lost_count`` to ``0xFFFF_FFF0`` for one cycle and lets the drops carry it
to saturation. It then writes ``LOST0``, reads it back, and checks the
count in each ``clk_core`` cycle from the write on. The count must stay
saturated until the write lands and then take the landed value in the table
below, and after that it must rise by one each cycle in a drop case and
by at most one otherwise. Core 0 is paused from 12 cycles before the write
in the cases without a drop, and the read must return the landed value, or
more in a drop case.

.. list-table::
   :header-rows: 1

   * - Case
     - Write data
     - Strobes
     - Drop in the landing cycle
     - Count after the landing
   * - ``zero drop``
     - ``0x0000_0000``
     - ``1111``
     - yes
     - ``0xFFFF_FFFF``, saturated
   * - ``zero no-drop``
     - ``0x0000_0000``
     - ``1111``
     - no
     - ``0xFFFF_FFFF``, saturated
   * - ``all-ones drop``
     - ``0xFFFF_FFFF``
     - ``1111``
     - yes
     - ``0x0000_0001``
   * - ``all-ones no-drop``
     - ``0xFFFF_FFFF``
     - ``1111``
     - no
     - ``0x0000_0000``
   * - ``partial drop``
     - ``0xAABB_CCDD``
     - ``0110``
     - yes
     - ``0xFF44_3400``
   * - ``partial no-drop``
     - ``0xAABB_CCDD``
     - ``0110``
     - no
     - ``0xFF44_33FF``

After each case a write-back of ``0xFFFF_FFFF`` must start the count rising
by one each cycle again, which shows that the loss run held through the
case. The target passes only on an exit status of 0 with exactly one
``LOSS COUNT PASS`` line, six passed cases and no error line. The bench
forces a register by name, which the sign-off command's design check does
not allow in a bench, so it stays outside ``eco/design.json``.

Revision 1 against the revision 2 benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 47 (``runs/47_revision1_bench.rst``) ran the twelve bench runs and the
saturation bench on release 1.3's RTL, to see the new checks fail there,
and on the revision 2 RTL, with the final patches (the record gives their
checksums). On release 1.3 every run fails on ``ID``, and these fail on the
loss count as well:

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - Failing checks besides ``ID``
   * - ``overflow``
     - 130
     - each write-back with a loss run on both sides (45), the reads of the
       carry rounds (72), the four reads right behind a write with the slice
       clock running, and ``axi_arready`` after a ``LOSTn`` write (8)
   * - ``axi``
     - 130
     - ``axi_arready`` after each of the 129 ``LOSTn`` writes
   * - ``reset_quarter``
     - 3
     - the write-back during the reset and the write in the first cycle
       after it, both lost
   * - ``reset_half``
     - 3
     - the read right behind a write in the first cycle after the reset, and
       ``axi_arready`` after that write
   * - ``reset_core``
     - 2
     - ``axi_arready`` after the write in the first cycle after the reset

The saturation bench fails five of its six cases there. A write of
``0xFFFF_FFFF`` without a drop leaves 0 in both revisions. These checks pass
on both revisions and do not tell them apart: the write-backs during and
right after a ``clk_core`` reset, the write-back in flight at a
``clk_half`` reset, ``LOST2`` kept through a ``clk_half`` reset, the reads
right behind a write with the slice clocks gated, and single-bit writes to
a count of 0.

The bench prints its first 80 errors only, so the counts of the overflow
run come from a copy without that limit. On release 1.3 the end-of-run sum
of the overflow run is skipped, because the clearing write breaks the
carry rounds' bookkeeping. On the revision 2 RTL all twelve runs pass, in
the sign-off command and in the RTL simulator, as does ``make
eco-function``. The saturation bench passes its six cases, and the model's
74 tests pass.

Coverage and mutants of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks on the revision 2
configuration, in the sign-off run of run 53, on the final patches:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - lines
     - 98.5% (580 of 589)
     - 90%
   * - branches
     - 96.1% (244 of 254)
     - 90%
   * - mutants, all
     - 86.7% (26 of 30)
     - 85%
   * - mutants, control
     - 100% (20 of 20)
     - 70%

The first run on the final RTL caught 23 of 30. The carry rounds of
``+test=overflow`` then caught the two survivors in the increment trees of
``lost_base``: a write-back that leaves the difference at -1, with a drop at
the sampling edge and in the request cycle, takes the carry through every
bit of both increments. The third round caught slice 1's clock request held
on: after ``TRACE_EN`` is set from idle, every core's first traced group must
have retired in the same cycle as core 0's (``+test=enable``), and a slice
whose gate never closes samples the enable one cycle early. Four survive:

- a term of slice 0's difference tree (``lost_generate``, level 1, bit 30)
  that is 1 only when the count has bit 29 set, 2\ :sup:`29` drops away,
- three mutants of the skid admission arithmetic that release 1.3 had as
  well, which no bench run has reached since release 1.0 (run 08).

The one new line left uncovered is the branch for a sum above
``0xFFFF_FFFF``, which only a count near saturation reaches, and the
saturation bench, which reaches it, cannot count for the sign-off command.

Release 2.1
-----------

Release 2.1 adds spare cells and changes no function, so its bench, model
and mutants are revision 2's, and the sign-off command runs them on the
revision 2 design file again. The checks below are new or take the spare
map.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``spare_def.py held``, in the spare stage
     - every base cell other than the removed fill, every pin, the supply
       wiring and every base net's wiring stand in the final DEF as the same
       text as in revision 2's
   * - ``spare_def.py markers``, in the spare stage
     - the router's design rule markers of the final DEF are the base's own
   * - ``spares-check-floorplan``
     - the floorplan check with the spare map: map against the DEF, each
       group complete, every base cell within 20 um of every cell of a
       complete group, no spare in a keep-out, every spare input on its
       group's tie net and no spare output with a load; the chain check
       leaves spare flops out and fails if one is on a chain
   * - ``spares-clock-report``
     - the clock report, which fails if a clock reaches a spare flop
   * - hand-off chain file and both scan shifts
     - spare flops are left out and fail the check if found on a chain

Each was seen to fail on a bad input:

- ``held`` on a copy of the final DEF with one M3 point of net ``_00001_``
  changed: ``FAIL held wiring: 1 faults, such as nets _00001_ differs``,
- ``markers`` on a copy of the report with a short between a tie net and
  a base net added: ``FAIL markers: 1 beyond the base's 5``,
- the floorplan check on a copy of the final database and map without
  group ``spare_g11``, in core 1's slice area: ``202 of 36966 base cells
  beyond 20 um of every cell of any complete group; worst 23.85 um``,
- the floorplan check on a trial spare database with a map line whose place
  differs from the DEF, and with one spare flop's clock pin moved onto a
  clock net,
- the floorplan check, the chain file and the scan shift with a spare flop
  spliced into chain 3: each names ``spare_g10_sdf0`` as flop 101 of the
  chain,
- the chain file and the scan shift without the spare map, which count 7,887
  scan flops against 7,801 on the chains,
- the clock report first stopped on the spare flops before it took the map
  (``spare_g00_sdf0/CLK is reached by 0 clocks``).

The four-state reset check needed no change: the spare flops stay unknown,
because their clock is tied low, but they drive nothing, and the check
judges only outputs.

Revision 3
----------

The revision 3 bench and model are revision 2's with ``eco/rev3/bench.patch``
and ``eco/rev3/model.patch`` applied, in the build folder's copy of
revision 2's tree, and they run there on the revision 3 RTL. ``make
rev3-test-model`` runs the model's tests, and ``make rev3-function`` the
sign-off command's lock, design and bench checks on the revision 3
configuration, with the same twelve runs as before.

The model patch sets the version to 3 and adds the register map: the word
index of an address, the write response by address alone, the read
response, and ``Registers``, which applies a write to the writable fields
and passes a ``LOSTn`` write to the encoder, where it lands in the next
step. ``model/test_registers.py`` takes over the ``ID`` tests of
``model/test_loss_count.py`` and holds 116 tests:

- ``ID`` at 12, 16 and 20 bytes (``0x5445_030C``, ``0x5445_0310``,
  ``0x5445_0314``), also read through the map,
- the response of a write to each of the nine registers and to five
  addresses outside the map with strobes ``1111``, ``0001``, ``0110`` and
  ``0000``, the same response for all 16 strobes and three data values, and
  for every byte offset,
- refused writes of all zeros and all ones to ``STATUS``, ``ID`` and the
  outside addresses with each of the four strobes, after which every
  register must read as before,
- a write to ``STATUS`` and one to ``ID`` right after a write-back of half
  of ``LOST1``, which must still land alone,
- reads outside the map, strobed writes to the writable registers, a
  ``LOSTn`` write through the map and the reset values.

The model then holds 186 tests, and all passed after ``make rev3-tree``. On
a copy whose rule and version were revision 2's, 24 failed. On one that
returned ``OKAY`` for a write to ``STATUS`` or ``ID`` with every strobe low,
6 failed.

The bench patch adds these checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision 3 checks
   * - every run
     - ``ID`` reads ``0x5445_03nn``, and every write and read response is
       valid in the ``clk_half`` cycle after its transfer is accepted
   * - ``+test=axi``
     - ``ID`` reads ``0x5445_0310``. A write to each of the nine registers
       and to ``0x024``, ``0x100``, ``0x800`` and ``0xFFC`` with strobes
       ``1111``, ``0001``, ``0110`` and ``0000`` (52 writes) must get the
       response of the interface's table, and all nine registers are read
       after each write and compared with what the bench expects. Refused
       writes carry all ones, so one that reached ``CTRL`` would start
       trace. Writes to ``STATUS`` and ``ID`` with address bits 1:0 set
       must return ``SLVERR``.
   * - ``+test=axi``
     - a write to ``CTRL``, ``STATUS``, ``SYNC_PERIOD``, ``CLOSE_CYCLES``,
       ``ID`` and ``0x024`` with a read of the same address, once in the
       same cycle and once in the cycle in which the write is accepted. The
       write must get its response, and the read the old value in the same
       cycle and the new one behind it (0 and ``SLVERR`` outside the map).
   * - ``+test=axi``
     - eight writes whose response waits four ``clk_half`` cycles with
       ``axi_bready`` low while the next address stands on ``axi_awaddr``,
       alone or as a whole next write: ``CTRL`` with ``0x004`` or ``0x020``
       next, ``STATUS`` and ``ID`` with ``0x000`` next, ``SYNC_PERIOD`` and
       ``0x024`` each ahead of the other, ``LOST1`` with ``0x020`` next and
       ``STATUS`` with ``LOST1`` next. ``axi_bresp`` is checked in every
       cycle and when taken, and the next write must get its own response.
       Seven reads wait the same way with ``axi_rready`` low: ``ID`` with
       ``0x000`` or ``0x004`` next, and ``CTRL``, ``CLOSE_CYCLES``,
       ``LOST2``, ``STATUS`` and ``0x100`` with ``0x020`` next.
       ``axi_rdata`` and ``axi_rresp`` are checked in every cycle and when
       taken, and the next read must return its own data.
   * - ``+test=reset_half``
     - a write of all ones to ``STATUS`` in the first cycle after the
       first ``clk_half`` reset, then a second reset of 24 cycles and a
       write to ``ID`` in the first cycle after it. Each must be accepted
       within 16 ``clk_core`` cycles and return ``SLVERR``, and every
       register must then read its reset value.
   * - ``+test=overflow``
     - with trace on and the retire buses quiet, and again with trace off
       and the clocks gated, a write-back of half of ``LOSTn`` on each core
       and a write of all ones to ``STATUS`` or ``ID`` in the cycle after
       its response is taken. The write must return ``SLVERR``, the written
       count must have lost exactly the half, and the other counts and
       ``CTRL`` must be unchanged.

The reads that wait ahead of a read of ``ID`` hold 0 where they can. An
earlier form of the bench waited on ``SYNC_PERIOD`` at ``0x9BEF``, whose
bit 8 is already set, and missed the read data fault of the first copy
below.

Revision 2 against the revision 3 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the twelve runs on revision 2's RTL (the build folder's revision 2
tree), through the sign-off command's bench check in a scratch
configuration outside the repository whose design description names that
RTL and keeps the revision 3 bench, and through the RTL simulator
(``RTL_SIM``) with a copy of the bench that prints every error, not only
the first 80. Both gave the same error counts. Every run fails on ``ID``
(``ID reads 0x54450210, no record width to decode with``), and these fail
on the new checks as well:

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - Failing checks besides the first ``ID`` read
   * - ``axi``
     - 101
     - ``ID`` against ``0x5445_0310`` (1), the responses of the eight writes
       to ``STATUS`` and ``ID`` with each strobe (8) and of the two with
       address bits set (2), ``ID`` in the 55 register map compares (55),
       the four writes with a read of ``STATUS`` or ``ID`` and those two
       reads of ``ID`` (6), the three held writes to ``STATUS`` and ``ID``
       (15), the next write to ``ID`` behind a held response (1), the two
       held reads of ``ID`` (10) and the two reads of ``ID`` behind held
       data (2)
   * - ``overflow``
     - 5
     - the four writes to ``STATUS`` and ``ID`` after a write-back, such as
       ``write 0x004 right after a write-back to LOST2 returns 00, expected
       SLVERR``
   * - ``reset_half``
     - 5
     - both writes in the first cycle after ``rst_half_n`` (``write 0x004 in
       the first cycle after rst_half_n returns 00, expected SLVERR``) and
       ``ID`` in the map compares after them

These checks pass on revision 2 too, since both revisions give the same
answer there: the responses of ``CTRL``, ``SYNC_PERIOD``, ``CLOSE_CYCLES``,
``LOSTn`` and the outside addresses, the map compares apart from ``ID``, the
held writes and reads that do not involve a refused write or an ``ID``
read, and the check of the response cycle. To see them fail we ran
``axi``, ``reset_half`` and ``overflow`` in the RTL simulator on four
copies of revision 2's RTL, each changed by hand in a scratch folder and
not kept:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - version 3 and ``SLVERR`` for ``STATUS`` and ``ID`` loaded with the
       response, with the read-only term also ORed into the flop input of
       the ``SLVERR`` bit outside its enable, and the ``ID`` select ORed
       into read data bit 8 outside its enable (the failing form of DR-18)
     - ``axi`` failed with 28 errors, such as ``write 0x000: axi_bresp 10
       with axi_bready low and 0x004 on axi_awaddr, expected 00`` and ``read
       0x000: axi_rdata 0x00000100 (00) with axi_rready low and 0x020 on
       axi_araddr, expected 0x00000000 (00)``, from the held writes of
       ``CTRL`` and ``LOST1`` and the held reads of ``CTRL``,
       ``CLOSE_CYCLES``, ``LOST2`` and ``0x100``. The other two runs passed.
   * - the same change of response and version, with the write decode on
       address bits 4:2 only, so that a write to ``ID`` reaches ``CTRL``
     - ``axi`` 75 errors, ``reset_half`` 2 (``register 0x000 reads
       0x00000001 after a write to 0x020 in the first cycle after
       rst_half_n, expected 0x00000000``), ``overflow`` 4
   * - the same change, with a write to ``STATUS`` also toggling the
       request of ``LOST0``
     - ``overflow`` 3 (``register 0x010 reads 0x00000b57, expected
       0x00000df8`` after the write to ``STATUS`` behind the write-back to
       ``LOST2``). ``axi`` and ``reset_half`` passed, because every count
       is 0 there.
   * - the same change, with ``axi_bvalid`` one cycle late
     - 226, 12 and 175 errors, all ``axi_bvalid low in the clk_half cycle
       after the write was accepted``

The same change of response and version alone, made from the
specification without reading the revision 3 RTL, passed all three runs.

Results on revision 3
~~~~~~~~~~~~~~~~~~~~~

Every result below is on commit ``0c37cd3`` with the revision 3 patches at
these SHA-256 prefixes:

.. list-table::
   :header-rows: 1

   * - Patch
     - SHA-256
   * - ``eco/rev3/rtl.patch``
     - ``880a287343f5``
   * - ``eco/rev3/bench.patch``
     - ``32c14f5856c1``
   * - ``eco/rev3/model.patch``
     - ``5f6963a64a84``

- ``make rev3-test-model``: 186 passed.
- ``make rev3-function`` with ``SIGNOFF_CORES=4``: design passed 14 of 14
  items and bench 16 of 16, the twelve runs taking 2.4 s of simulation
  together. The lock check had nothing to compare in the checkout where it
  ran, so it was not applicable there.
- The twelve runs in the RTL simulator, through ``make fifo-latency
  DESIGN_FILE=eco/rev3/design.json BENCH_DIR=build/rev3/tree/tb
  CHECKS_DIR=build/rev3/checks``: all passed, with 40,764 groups without a
  spill written 5 to 6 cycles after retire and 14,217 with a spill, the
  worst at 7.

The sign-off command's coverage and mutant checks on the revision 3
configuration:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Limit
   * - ``signoff run signoff/centaurus_te_rev3.toml --only coverage --out
       build/signoff/coverage -j 4``
     - lines 98.5% (580 of 589), branches 96.1% (244 of 254)
     - 90%
   * - ``signoff run signoff/centaurus_te_rev3.toml --only mutants --out
       build/signoff/mutants -j 4``
     - all 86.7% (26 of 30), control 100% (20 of 20)
     - 85%, 70%

Coverage gives revision 2's figures, and nothing in ``te_regs`` is left
uncovered. The four surviving mutants are revision 2's four. None of the
50 mutants touches the write response or the ``ID`` value, so these
figures say nothing about the change, and the copies above stand in for
it. Two review draws
(``--seed 2`` and ``--seed 3``, same command) hold no mutant in the change
either. Every ``te_regs`` mutant in them was caught or proved equal, but
they caught only 19 and 23 of 30 overall and 17 and 15 of 20 in control
logic, with survivors in the assembler's admission, skid, reset and loss count
logic, the funnel's flush target, the clock requests of the export and the
clock unit, and the address compressor's reference.

Release 3.0 stage checks
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of run 58 gave the same coverage and mutant figures as
the runs above. The metal-only stage adds these checks, each run by
``make rev3-route``, ``make rev3-frozen-table``, ``make rev3-masks`` or the
sign-off target:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``rev3_def.py held``
     - every component, pin, supply net and unchanged net of the final DEF
       is the same text as in run 56's, and each changed net connects the
       planned pins
   * - ``rev3_def.py markers``
     - the router's design rule markers of the whole final DEF are run 56's
       own
   * - ``rev3_def.py landing``
     - each rewired base input has an M1 to M2 via where the old net had one
   * - ``rev3_def.py layers``
     - no layer that the sign-off configuration holds carries wiring of a
       changed net, before or after the change, and the rerouted-net goal
       equals the plan's count
   * - ``rev3-check-floorplan``
     - the floorplan check with revision 3's map: used spares on exactly
       the map's nets, every free spare tied and open, and the reach to a
       free spare of each kind, reported
   * - ``rev3-masks``
     - the GDS of release 3.0 against release 2.1's, layer by layer, failing
       on any base layer
   * - ``def-checksums``
     - the DEFs of runs 45, 53 and 56 against their committed MD5s, before
       the sign-off runs of ``make signoff``
   * - ``rev3-changed-paths``
     - the worst path through each changed net at SS and FF against the
       same points on release 2.1, failing on a negative slack or a missing
       figure

Each was seen to fail on a bad input:

- ``held`` on a copy of the final DEF with one M4 point of ``_00001_`` moved
  by 1 nm: ``FAIL held wiring: 1 faults, such as nets _00001_ differs``,
- ``markers`` and ``landing`` on run 58's first whole-design round, which
  had 8 markers beyond run 56's 5 and ``_29730_/A3`` landed 72 nm from the
  old via,
- ``layers`` on a copy of the configuration that holds M6: ``FAIL layers:
  the change uses held layers ['M6']``, and the sign-off command's frozen
  check on the first configuration, which held M6 and V5,
- the floorplan check on fixtures made from run 56's DEF: a used spare
  marked free, a map net that differs from the DEF, a free spare with an
  input off its tie net and a free spare output with a load each fail,
- ``rev3-masks`` on release 2.0's GDS against 2.1's, where nine base layers
  differ, and on a missing file, a wrong top cell and an unknown base layer,
- ``def-checksums`` on a copy of a DEF with one byte changed, a missing DEF
  and a sums file without one of the DEFs,
- the path table on a release 2.1 file that lacks a figure (exit 2) and on
  a path with a negative slack (exit 1).

Weaknesses of revision 3
~~~~~~~~~~~~~~~~~~~~~~~~

- The bench judges responses by its own copy of the rule, written from the
  interface. The model holds the same rule separately, and no run compares
  the two.
- A held response sees one address on the bus for four cycles. A fault that
  reacts only to another address while the response waits would pass.
- What a refused write must not change is judged by what software can read.
  A refused write that reloaded the value held for the slices between two
  ``LOSTn`` writes would not show, since the next ``LOSTn`` write reloads
  it.
- The writes in the first cycle after a ``clk_half`` reset are made with
  trace off and the FIFOs empty. The mid-traffic reset keeps revision 2's
  first-cycle read of ``STATUS`` and write of ``CLOSE_CYCLES``.
- No write to ``STATUS`` or ``ID`` is made on ``scan_clk`` in shift mode.
- The failing form of DR-18 was seen only on a copy of revision 2 changed
  by hand. No mutant of the three draws fell in the change.
- The review draws of ``--seed 2`` and ``--seed 3`` fall below the mutant
  bars (63% and 77% overall), which the fixed draw of the sign-off run does
  not show. Their survivors lie outside the revision 3 change and have no
  better test yet.
- The stage's own checks compare the final DEF with run 56's as text and
  the router's markers with run 56's. Only the sign-off command's design
  rule deck checks the new wiring's own layout.
- The landing check looks for an M1 to M2 via within a box around the
  rewired cell, so a via of the new net on a neighbouring pin in that box
  would also count.

Weaknesses
----------

- Every simulation runs without cell delays. In zero-delay simulation a
  ``clk_half`` or ``clk_quarter`` register sees the new value of a ``clk_core``
  register at a shared edge, where the hardware sees the old one. The design
  tolerates either, but crossing latencies in simulation can differ from the
  hardware's by one ``clk_core`` cycle.
- Windows stand in for exact timing: 16 cycles around enable, disable and
  reset, 8 cycles for timestamps, and placement windows for triggers. Flush
  completion has only a time-out.
- The scan simulation covers shift only, with no capture cycle. The flop
  values of ``handoff-scan`` are read inside the netlist, where a tester would
  unload them. Two swapped flops escape those reads only if their bits agree
  in all 8 (1 in 256 for the random pattern), and the netlist comparison
  catches them then.
- The FIFO write monitor names two assembler signals (the stage-5 record
  write and its skid count), the FIFO port and the macros' write enables.
  The spill of a group rests on that skid count.
- The retire to lanes bound covers lone groups on an idle design. Under load
  a record also waits behind the other cores' records, which no check bounds.
- The power figures rest on the macro's typical-only view and leave out
  glitches.
- ``LostSubtrahendStable`` holds the value for two ``clk_half`` cycles after
  each load, which covers the latest sampling edge by the timing argument of
  the specification. It does not observe the slices' sampling edges
  themselves, and it is disabled while ``rst_half`` is asserted.
- Saturation is checked on slice 0 only, from a forced count, at 16-byte
  records and on the RTL only, in the saturation bench and the model tests
  but in none of the sign-off command's bench runs.
- The write-back rounds under overload check the landing-cycle drop only
  where the reads around them show a drop in each cycle, and the reads
  right behind a write are made with no drop moving the count. No run has a
  write-back meet a drop and a reset at once.
- The benches check the loss count against the rule written into them. The
  model's loss count is exercised only by its unit tests.
- Four mutants of revision 2 survive (run 53), listed above; the check
  passes at 26 of 30.
- A write-back in flight at a ``clk_half`` reset passes with either outcome,
  and run 47 saw only the one in which it lands. The outcome in which the
  reset zeroes the value before the slice takes it was not reached.
- The check of the drop in the landing cycle assumes that ``LOSTn`` is
  sampled a fixed number of cycles after the read is accepted.
- The spare stage's own checks compare the final DEF with revision 2's as
  text, and the router's markers against the base's. The design rule deck
  of the sign-off command is the only check of the spares' own layout.
- Reach is measured between cell centres in a straight line, not along a
  route. The worst base cell stands at 19.37 um, and removing any one of
  28 of the 43 groups leaves base cells beyond 20 um.
- No spare has been wired into a function, so the mix rests on the cell
  counts, not on a metal change that used it.
