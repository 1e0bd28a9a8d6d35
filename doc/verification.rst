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
  group's retire edge and never decreasing,
- no pad byte where a packet header is due (Packets),
- each ``sb_flush_done`` against both bounds of Flush (see Release 3.1),
- every AXI ready and ``axi_bvalid`` and ``axi_rvalid`` low from the second
  ``clk_half`` edge after ``rst_half_n`` falls to the second after it rises
  (Resets).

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
       the DR-02 pattern on every core, and in revision 2's bench the
       write-back rule with a drop on only one of its two edges
   * - ``+test=reset_core``, ``+test=reset_half``, ``+test=reset_quarter``
     - each reset alone in mid-traffic during a flush, an access in the first
       cycle after release, a flagged first record on every core, and the
       reset again with trace off and the FIFO clocks gated (SR-3), with
       ``LOSTn`` write-backs during and after the reset (see Revision 2).
       ``reset_core`` then polls ``STATUS`` through two short resets and
       restarts each core into an open record after a fill to a loss,
       ``reset_half`` presents a read and a write as the reset takes hold,
       and ``reset_quarter`` gives a two-cycle ``clk_core`` reset with every
       FIFO clock gated
   * - ``+test=enable``
     - ``SYNC_PERIOD`` written as 2 with a top-byte target in every cycle on
       one core at a time and no drop allowed (SR-5), triggers
       single, merged, while disabled and with no group, DR-08 disable and
       re-enable while draining, flushes single, merged and during disable,
       then targets that share their high bytes with a sync group's ``pc``,
       branch fields on invalid slots, the sync after ``SYNC_PERIOD`` 17 and
       a trigger held over a disable
   * - ``+test=latency``
     - ``CLOSE_CYCLES`` at 1, directed groups compared byte for byte with the
       model, retire to lane latency of lone groups (DR-03)
   * - ``+test=axi``
     - reset values, strobes, read-only writes, ``SLVERR``, a read and a write
       in one cycle, then bursts in which no group may drop, write data
       ahead of its address, and a flush with heavy traffic from the request
       on
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic, ``CLOSE_CYCLES``, ``SYNC_PERIOD``, triggers and
       flushes, and with seed 2 the record sizes of three lone packets at six
       ``CLOSE_CYCLES`` values and a flush while skid bytes drain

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
- The review draws of ``--seed 2`` and ``--seed 3`` fell below the mutant
  bars (63% and 77% overall), which the fixed draw of the sign-off run does
  not show. Their survivors lie outside the revision 3 change, and release
  3.1 answers them (see Release 3.1).
- The stage's own checks compare the final DEF with run 56's as text and
  the router's markers with run 56's. Only the sign-off command's design
  rule deck checks the new wiring's own layout.
- The landing check looks for an M1 to M2 via within a box around the
  rewired cell, so a via of the new net on a neighbouring pin in that box
  would also count.

Release 3.1
-----------

Release 3.1 changes the bench, its two patches and these notes. The design,
the model and the four databases are release 3.0's. The sign-off draw of
mutants passed at 26 of 30 on revision 3, but six more draws of the same
check caught as few as 19 of 30, and their survivors showed which stated
behaviours the bench did not reach. Every new check below is written from
the specification, named by the behaviour it tests, observed at the ports,
and kept only because it failed on the mutant that led to it.

Draws of the mutant check
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command's mutant check on revision 3's configuration
with the fixed draw and with ``--seed 2`` to ``--seed 7``, each into its own
folder, on the bench of release 3.0 and again on the final bench (run 60)::

    signoff run signoff/centaurus_te_rev3.toml --only mutants [--seed N] --out DIR -j 4

A draw took 124 to 242 s with two or three draws side by side. The design
and the draws were the same in both rounds: every mutant number names the
same change before and after. Mutants that the command proved equivalent are
left out of the counts, as the command leaves them out.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - fixed
     - 26 of 30
     - 20 of 20
     - 26 of 30
     - 20 of 20
   * - ``--seed 2``
     - 19 of 30
     - 17 of 20
     - 21 of 30
     - 19 of 20
   * - ``--seed 3``
     - 23 of 30
     - 15 of 20
     - 26 of 30
     - 18 of 20
   * - ``--seed 4``
     - 26 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - ``--seed 5``
     - 25 of 30
     - 15 of 20
     - 27 of 30
     - 18 of 20
   * - ``--seed 6``
     - 19 of 30
     - 16 of 20
     - 22 of 30
     - 19 of 20
   * - ``--seed 7``
     - 25 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20
   * - all seven
     - 163 of 210 (77.6%)
     - 120 of 140 (85.7%)
     - 175 of 210 (83.3%)
     - 132 of 140 (94.3%)

Five draws now meet the bar of 26 of 30 and every draw meets 14 of 20.
The draws of seeds 2 and 6 stay below the overall bar at 21 and 22 of 30.
Of the 19 survivors of these two draws, 3 are long counters, 8 are proved by
our own checks to change no output (the sign-off command still counts them
as survivors, because its own proof did not decide them), and 8 have no
proof (see Survivors of the draws).

New checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Section
     - Run
     - Catches (draw, mutant)
   * - no pad byte where a packet header is due
     - Packets
     - every run
     - seed 2, 17; seed 4, 16
   * - ``sb_flush_done`` no earlier than 2 beats after the first beat of
       the last record that holds a group retired 2 or more cycles before
       the request
     - Flush
     - every run
     - seed 5, 1; seed 6, 23
   * - ``sb_flush_done`` no later than its bound, with a flush of light
       traffic followed by heavy traffic from the request on
     - Flush
     - every run, stimulus in ``axi``
     - seed 5, 92; seed 6, 6
   * - a write changes only the register it addresses, with the write data
       presented four ``clk_half`` cycles ahead of the address
     - Interface, registers
     - ``axi``
     - seed 5, 97
   * - no ready and no response valid inside a ``clk_half`` reset, with a
       read and a write presented as the reset takes hold
     - Resets
     - every run, stimulus in ``reset_half``
     - seed 6, 100
   * - a sync group's address packet compressed against its ``pc``, one
       byte where the target shares bytes 5 to 1 with ``pc``
     - Address compression
     - ``enable``
     - seed 6, 18; seed 7, 3
   * - the reference after a sync without an address is that sync's ``pc``
     - Address compression
     - ``enable``
     - seed 3, 21
   * - ``br_indirect`` and ``br_taken`` ignored on a slot whose ``br_valid``
       is low
     - Retire bus
     - ``enable``
     - seed 6, 0
   * - a sync on the 18th group after an enable with ``SYNC_PERIOD`` 17
     - Sync and timestamp
     - ``enable``
     - seed 6, 109
   * - a trigger held while a loss is pending is cleared by a disable
     - Admission and loss, Trigger
     - ``enable``
     - seed 7, 90
   * - records of three lone 2-byte packets written 0, ``CLOSE_CYCLES`` - 1
       and ``CLOSE_CYCLES`` cycles apart, at ``CLOSE_CYCLES`` 1, 2, 4, 5, 16
       and 45
     - Open records
     - ``random +seed=2``
     - seed 2, 103
   * - a flush while skid bytes drain leaves no group part way out at
       ``sb_flush_done``
     - Flush
     - ``random +seed=2``
     - seed 3, 103
   * - ``STATUS`` reads ``0x1F0`` throughout two short ``clk_core`` resets
       with trace off and the FIFOs empty
     - Resets, Trace enable and disable
     - ``reset_core``
     - seed 2, 91; seed 3, 107
   * - a restart after a fill to a loss, with the open record part full and
       full
     - Open records, Admission and loss
     - ``reset_core``
     - seed 3, 100; seed 5, 106; seed 6, 99
   * - a two-cycle ``clk_core`` reset with every FIFO clock gated leaves the
       lanes quiet and ``STATUS`` at ``0x1F0``
     - Root clock gates, Resets
     - ``reset_quarter``
     - seed 5, 9
   * - the write-back rule with a drop on only one of its two edges, at a
       value one above the count and at a difference of ``0x19F`` modulo
       ``0x200``, upper strobes low (revision 2's bench)
     - Loss counts
     - ``overflow``
     - seed 2, 20; seed 3, 22 and 23

Each check was first seen to fail on its mutant in a simulation of that
draw's mutated design, and the final draws name the run that caught it in
``mutants.csv``. The flush upper bound is the later of 20 cycles after the
request edge (the snapshot at 10 ``clk_half`` edges) and the last record
that each core's snapshot can hold, plus 2 beats and 24 cycles of slack.
While trace is disabled it also takes in every record up to the done and 12
cycles for ``STATUS.DRAINING`` to fall. Unmutated designs gave their done at
least 16 cycles inside that bound.

The write-back check is revision 2's behaviour and goes into revision 2's
bench patch. With that bench on release 1.3's RTL, where a write clears the
count, its round at a difference of ``0x19F`` read 6 where the rule gives
421 on each core, so the check fails on the release before revision 2.
Every other check is release 1.3 behaviour and sits in the base bench.

Survivors of the draws
~~~~~~~~~~~~~~~~~~~~~~

Every survivor of the seven draws on release 3.0's bench, by place in
revision 3's RTL, with the behaviour that it puts at risk, the section of the
specification that states it, and its outcome on the new bench:

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Change
     - Behaviour
     - Section
     - On the new bench
   * - fixed, 0
     - ``te_assembler.sv:339``
     - '| (lost_propagate[level - 1][position]' stuck at 0 in 'lost_generate[level][position] ...
     - loss count sum of a count of 2^29 or more
     - Loss counts
     - survives: long counter
   * - fixed, 16
     - ``te_assembler.sv:249``
     - bit 1 of a constant inverted in 'admitted_base + 6'(length)'
     - skid bound of the admission rule
     - Admission and loss
     - survives: proved equal
   * - fixed, 24
     - ``te_assembler.sv:251``
     - bit 2 of a constant inverted in '7'(SKID_BYTES + 1) - 7'(excess_if_admitted[length])'
     - skid bound of the admission rule
     - Admission and loss
     - survives: proved equal
   * - fixed, 28
     - ``te_assembler.sv:256``
     - excess[1] inverted in '6'(excess) + 6'(dropped_bytes)'
     - skid bound of the admission rule
     - Admission and loss
     - survives: proved equal
   * - seed 2, 0
     - ``te_assembler.sv:251``
     - bit 2 of '7'(SKID_BYTES + 1) - 7'(excess_if_admitted[length])' inverted in 'headroom_if...
     - skid bound of the admission rule
     - Admission and loss
     - survives: proved equal
   * - seed 2, 2
     - ``te_funnel.sv:252``
     - bit 0 of the value after 'flush_target <= pops_issued;' inverted
     - time of ``sb_flush_done``
     - Flush
     - survives: within the stated bound
   * - seed 2, 11
     - ``te_export.sv:112``
     - hand_valid stuck at 1 in ``(|hand_valid) || export_busy``
     - export clock request
     - Root clock gates
     - survives: latency and power only
   * - seed 2, 13
     - ``te_clocks.sv:139``
     - rst_any stuck at 0 in 'wr_clk_req | {4{rst_any}}'
     - FIFO write gate forced open in a reset
     - Root clock gates
     - survives: proved equal
   * - seed 2, 14
     - ``te_assembler.sv:458``
     - bit 1 of a constant inverted in '3'(b) <= address_length_q'
     - bytes of an address packet
     - Packets
     - survives: proved equal
   * - seed 2, 17
     - ``te_assembler.sv:549``
     - bit 2 of 'lane_sum - 6'(PAYLOAD)' stuck at 1
     - skid bytes after a full record
     - Open records
     - caught, ``latency``
   * - seed 2, 18
     - ``te_assembler.sv:339``
     - lost_generate[122] stuck at 0 in 'lost_generate[level][position] = lost_generate[level ...
     - loss count sum of a count of 2^19 or more
     - Loss counts
     - survives: long counter
   * - seed 2, 19
     - ``te_assembler.sv:164``
     - loss_pending inverted in '(loss_pending ? 5'd2 : 5'd0) + (sync_wanted ? 5'd9 : 5'd0)'
     - worst-case length of the packets after a loss
     - Admission and loss
     - survives: proved equal
   * - seed 2, 20
     - ``te_assembler.sv:374``
     - lost_ones[51] stuck at 0 in 'lost_ones[level][position] = lost_ones[level - 1][position]'
     - write-back of a value above the count
     - Loss counts
     - caught, ``overflow``
   * - seed 2, 26
     - ``te_assembler.sv:433``
     - 'lost_count == 32'hffff_fffe' stuck at 0 in 'end else if (dropped && !lost_saturated) b...
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 2, 28
     - ``te_assembler.sv:422``
     - dropped inverted as the condition of 'dropped ? lost_base_two_full : lost_base_one_full'
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 2, 91
     - ``te_assembler.sv:267``
     - bit 0 of a constant inverted in 'if (rst_any) begin'
     - slice state after a ``clk_core`` reset
     - Resets
     - caught, ``reset_core``
   * - seed 2, 103
     - ``te_assembler.sv:580``
     - age_left[2] inverted
     - publish at ``CLOSE_CYCLES`` of 5 or more
     - Open records
     - caught, ``random``, seed 2
   * - seed 2, 108
     - ``te_assembler.sv:581``
     - rst_any stuck at 0 as the condition of 'if (rst_any) begin'
     - record write in a one-cycle reset
     - Resets
     - survives: no output found
   * - seed 3, 6
     - ``te_clocks.sv:148``
     - rst_any stuck at 1 in 'export_clk_req | rst_any'
     - export gate forced open in a reset
     - Root clock gates
     - survives: latency and power only
   * - seed 3, 18
     - ``te_assembler.sv:185``
     - 'skid_count == 5'd0' stuck at 1
     - records of the skid in the admission rule
     - Admission and loss
     - survives: drops not predicted
   * - seed 3, 21
     - ``te_addr_compressor.sv:73``
     - pc[17] stuck at 1 in 'reference <= pc;'
     - reference after a sync without an address
     - Address compression
     - caught, ``enable``
   * - seed 3, 22
     - ``te_assembler.sv:374``
     - lost_ones[39] stuck at 1 in 'lost_ones[level][position] = lost_ones[level - 1][position]'
     - write-back rule with a drop on one edge
     - Loss counts
     - caught, ``overflow``
   * - seed 3, 23
     - ``te_assembler.sv:374``
     - lost_ones[121] inverted in 'lost_ones[level][position] = lost_ones[level - 1][position]'
     - write-back of a value one above the count
     - Loss counts
     - caught, ``overflow``
   * - seed 3, 25
     - ``te_assembler.sv:243``
     - 'group_valid & ~address_event' stuck at 0
     - held atoms in the admission rule
     - Admission and loss
     - survives: proved equal
   * - seed 3, 26
     - ``te_assembler.sv:421``
     - lost_base[0] stuck at 0 in 'lost_base[1] || lost_base[0]'
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 3, 100
     - ``te_assembler.sv:594``
     - alloc_after_next[7] stuck at 1 in 'write_alloc <= alloc_after_next;'
     - write slot after a publish before a loss
     - Open records
     - caught, ``reset_core``
   * - seed 3, 103
     - ``te_assembler.sv:598``
     - 'next_skid != 5'd0' stuck at 0
     - flush while skid bytes drain
     - Flush
     - caught, ``random``, seed 2
   * - seed 3, 106
     - ``te_assembler.sv:403``
     - lost_base_one[15] stuck at 0 in 'dropped ? lost_base_two : lost_base_one'
     - loss count sum of a count of 32,767 or more
     - Loss counts
     - survives: long counter
   * - seed 3, 107
     - ``te_assembler.sv:491``
     - bit 0 of a constant inverted in 'if (rst_any) begin'
     - slice state after a ``clk_core`` reset
     - Resets
     - caught, ``reset_core``
   * - seed 3, 108
     - ``te_assembler.sv:419``
     - lost_base[0] stuck at 0 in 'lost_base_high && lost_base[1] && lost_base[0]'
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 4, 2
     - ``te_assembler.sv:549``
     - stage4_bytes[4] stuck at 0 in 'skid_break ? stage4_bytes : (full ? 5'(lane_sum - 6'(PAY...
     - skid bytes of an overflow group
     - Open records
     - survives: undecided proof
   * - seed 4, 16
     - ``te_assembler.sv:221``
     - merge_if_admitted stuck at 0 in '~merge_if_admitted'
     - length of merged held atoms
     - Atom packing
     - caught, ``latency``
   * - seed 4, 22
     - ``te_assembler.sv:342``
     - lost_propagate[149] stuck at 1
     - loss count sum of a count of 2^22 or more
     - Loss counts
     - survives: long counter
   * - seed 4, 25
     - ``te_assembler.sv:339``
     - '| (lost_propagate[level - 1][position]' inverted in 'lost_generate[level][position] = ...
     - loss count sum of a count of 2^17 or more
     - Loss counts
     - survives: long counter
   * - seed 4, 96
     - ``te_assembler.sv:538``
     - 'skid_count != 5'd0' stuck at 0
     - skid bytes of an overflow group
     - Open records
     - survives: undecided proof
   * - seed 5, 1
     - ``te_funnel.sv:241``
     - flush_target[1] stuck at 0
     - time of ``sb_flush_done``
     - Flush
     - caught, ``enable``
   * - seed 5, 9
     - ``te_clocks.sv:159``
     - rst_any stuck at 0 in 'rd_enable | {4{rst_any}}'
     - FIFO read gate forced open in a reset
     - Root clock gates
     - caught, ``reset_quarter``
   * - seed 5, 11
     - ``te_sram_2clk.sv:41``
     - u_mem1.read_enable_fall stuck at 1
     - macro read enable
     - Memories
     - survives: proof rests on a bounded assumption
   * - seed 5, 15
     - ``te_assembler.sv:342``
     - lost_propagate[19] stuck at 1 in 'lost_propagate[level][position] = lost_propagate[leve...
     - loss count sum of a count of 2^21 or more
     - Loss counts
     - survives: long counter
   * - seed 5, 21
     - ``te_assembler.sv:418``
     - bit 25 of a constant inverted in 'lost_base[32:2] == {1'b0, 30'h3fff_ffff}'
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 5, 92
     - ``te_funnel.sv:252``
     - 'flush_state == FLUSH_TRACK' inverted as the condition of 'flush_target <= pops_issued;'
     - snapshot of a flush
     - Flush
     - caught, ``axi``
   * - seed 5, 97
     - ``te_regs.sv:204``
     - write_fire stuck at 1 as the condition of 'case (write_index)'
     - decode of a register write
     - Interface, registers
     - caught, ``axi``
   * - seed 5, 99
     - ``te_assembler.sv:435``
     - 'lost_count == 32'hffff_fffe' stuck at 0
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 5, 106
     - ``te_assembler.sv:595``
     - publish_first stuck at 0 in 'publish_first || publish_after'
     - write slot after a publish before a loss
     - Open records
     - caught, ``reset_core``
   * - seed 5, 109
     - ``te_assembler.sv:538``
     - 'skid_count != 5'd0' stuck at 0 in 'stage4_break & (skid_count != 5'd0)'
     - skid bytes of an overflow group
     - Open records
     - survives: undecided proof
   * - seed 6, 0
     - ``te_capture.sv:59``
     - branch_valid[1] stuck at 1 in 'branch_valid & branch_indirect'
     - branch fields of an invalid slot
     - Retire bus
     - caught, ``enable``
   * - seed 6, 2
     - ``te_sram_2clk.sv:71``
     - u_mem3.write_enable_fall stuck at 1 at pin wen_in of u_slice1.u_fifo.u_mem3.u_macro
     - macro write enable
     - Memories
     - survives: proved equal
   * - seed 6, 6
     - ``te_funnel.sv:242``
     - 'flush_state == FLUSH_WAIT && flush_timer == '0' inverted as the condition of 'if (flus...
     - snapshot of a flush
     - Flush
     - caught, ``axi``
   * - seed 6, 9
     - ``te_clock_gate.sv:9``
     - u_mem3.write_enable_fall stuck at 1 at pin ENA of u_slice2.u_fifo.u_mem3.u_write_gate.u...
     - macro write gate
     - Memories
     - survives: proved equal
   * - seed 6, 10
     - ``te_slice.sv:231``
     - slice_active stuck at 0 in 'slice_active | publish_pending'
     - ``STATUS.DRAINING`` while a slice publishes
     - Trace enable and disable
     - survives: no input found
   * - seed 6, 18
     - ``te_addr_compressor.sv:52``
     - bit 5 of ``target[8*i +: 8] ^ pc[8*i +: 8]`` stuck at 1 in ``|(target[8*i +: 8] ^ pc[8...``
     - address of a sync group against ``pc``
     - Address compression
     - caught, ``enable``
   * - seed 6, 20
     - ``te_trace_fifo.sv:105``
     - upper_read stuck at 1 in 'read_pop & (WIDE | upper_read)'
     - macro read enable
     - Memories
     - survives: proof rests on a bounded assumption
   * - seed 6, 23
     - ``te_funnel.sv:218``
     - flush_state[2] inverted in 'if (!handed_past_target[4]) begin'
     - time of ``sb_flush_done``
     - Flush
     - caught, ``enable``
   * - seed 6, 25
     - ``te_sram_2clk.sv:71``
     - u_mem0.write_enable_fall stuck at 1 at pin wen_in of u_slice0.u_fifo.u_mem0.u_macro
     - macro write enable
     - Memories
     - survives: proved equal
   * - seed 6, 26
     - ``te_export.sv:112``
     - export_busy inverted in ``(|hand_valid) || export_busy``
     - export clock request
     - Root clock gates
     - survives: latency and power only
   * - seed 6, 31
     - ``te_assembler.sv:172``
     - skid_headroom[5] stuck at 1 in '7'(group_bytes) <= skid_headroom'
     - skid bound of the admission rule
     - Admission and loss
     - survives: proved equal
   * - seed 6, 99
     - ``te_assembler.sv:563``
     - write_alloc[6] stuck at 0 in 'write_alloc + 9'd2'
     - write slot after a publish before a loss
     - Open records
     - caught, ``reset_core``
   * - seed 6, 100
     - ``te_regs.sv:188``
     - rst_half stuck at 0 in '!rst_half'
     - AXI ready low in a ``clk_half`` reset
     - Resets
     - caught, ``reset_half``
   * - seed 6, 104
     - ``te_assembler.sv:632``
     - '5'(x) < keep5' stuck at 0 as the condition of 'window[8\*x +: 8] = skid[8\*x +: 8];'
     - skid bytes 22 and up
     - Open records
     - survives: undecided proof
   * - seed 6, 109
     - ``te_addr_compressor.sv:94``
     - bit 13 of 'sync_left - 16'd1' inverted
     - sync after an odd ``SYNC_PERIOD``
     - Sync and timestamp
     - caught, ``enable``
   * - seed 7, 0
     - ``te_assembler.sv:243``
     - 'group_valid & ~address_event & ~merge_if_admitted' inverted in 'group_valid & ~address...
     - held atoms in the admission rule
     - Admission and loss
     - survives: proved equal
   * - seed 7, 3
     - ``te_addr_compressor.sv:52``
     - target[38] inverted in 'target[8\*i +: 8] ^ pc[8\*i +: 8]'
     - address of a sync group against ``pc``
     - Address compression
     - caught, ``enable``
   * - seed 7, 9
     - ``te_clock_gate.sv:9``
     - u_mem0.u_write_gate.clk inverted at pin CLK of u_slice2.u_fifo.u_mem0.u_write_gate.u_icg
     - macro write clock
     - Memories
     - survives: no output found
   * - seed 7, 19
     - ``te_trace_fifo.sv:54``
     - write_enable stuck at 1 in 'write_enable & ~upper_write'
     - macro write enable
     - Memories
     - survives: no output found
   * - seed 7, 26
     - ``te_assembler.sv:419``
     - 'lost_base_high && lost_base[1]' stuck at 0
     - saturation of the loss count
     - Loss counts
     - survives: long counter
   * - seed 7, 90
     - ``te_assembler.sv:107``
     - enabled stuck at 1 in 'enabled & (trigger_pending | trigger_edge)'
     - trigger held over a disable
     - Trigger
     - caught, ``enable``
   * - seed 7, 91
     - ``te_assembler.sv:418``
     - lost_base_high stuck at 0
     - saturation of the loss count
     - Loss counts
     - survives: long counter

The 42 survivors left after the new checks fall into these groups:

- Long counters (14). The terms of the loss count's sum and saturation logic
  matter only for a count of 32,767 or more (seed 3, 106), 2^17 to 2^29
  (fixed, 0; seed 2, 18; seed 4, 22 and 25; seed 5, 15) or about 2^32
  (the saturation terms: seed 2, 26 and 28; seed 3, 26 and 108; seed 5, 21
  and 99; seed 7, 26 and 91). A write-back loads at most the count plus
  one and a cycle adds at most one drop, so a count never exceeds the
  drops since the last ``clk_core`` reset, at one per nanosecond. The
  thresholds were found with a solver model of the request cycle's logic
  that was written for this release and is not kept in the project. A value
  above the count makes the difference negative and reaches none of the
  saturation terms. The saturation bench of revision 2 reaches them, by
  name, outside the sign-off bench.
- Proved to change no output (13), by ``make mutant-proofs``
  (``tests/proofs``): the skid bound of the admission rule (fixed, 16, 24
  and 28; seed 2, 0 and 19; seed 3, 25; seed 6, 31; seed 7, 0), the bytes
  of an address packet (seed 2, 14), the FIFO write gate in a reset (seed
  2, 13) and the macro write enable and gate (seed 6, 2, 9 and 25). The
  skid proofs show that at 16-byte records the skid rule never refuses a
  cycle that the FIFO and timestamp conditions admit: the bound reaches 6
  bytes against a headroom of 25. Each proof states its assumptions, and
  each set has a control that must fail (``tests/proofs/README.rst``).
- A proof that rests on an assumption checked only to 50 steps (2): the
  macro read enables of seed 5, 11 and seed 6, 20. They stay plain
  survivors.
- Skid bytes of an overflow group and skid bytes 22 and up (4): seed 4, 2
  and 96; seed 5, 109; seed 6, 104. A bounded check of one slice from reset
  to depth 40 finds neither condition, and an inductive run stopped at its
  limit of 3000 s undecided, so they are plain survivors. The check was run
  for this release and is not kept in the project.
- A clock request held on or off that only moves a record by one beat
  within the specification's upper bounds, and raises idle power (3): the
  export request of seed 2, 11, seed 3, 6 and seed 6, 26.
- ``sb_flush_done`` at most one record early or one ``clk_half`` cycle late
  (1): seed 2, 2. The specification times the done from the funnel's take of
  a record, which the ports show only to within a beat.
- No output found, by reasoning only (3): the stage-5 write of a one-cycle
  reset lands in a slot that is rewritten before it is published (seed 2,
  108), an inverted macro write clock writes the same address, data and
  mask half a cycle later (seed 7, 9), and idle writes of a lower macro
  rewrite the open slot's header with its own value (seed 7, 19).
- No input found (1): ``STATUS.DRAINING`` would need three quiet ``clk_half``
  edges before slice 1 publishes after a disable (seed 6, 10); a trace of
  the unmutated design showed the other slices keep it high for longer.
- Drops not predicted (1): leaving the skid's records out of the admission
  rule (seed 3, 18) admits a group at the full-FIFO boundary that the design
  drops. The bench accepts any marked loss, and a bounded search on a FIFO
  cut to 8 records found no overwritten record within 44 cycles.

One mutant went the other way: seed 6, 16 inverts the skid-record decode
of the admission rule, and release 3.0's bench caught it only because a
drain beat happened to fall while ``STATUS`` was polled, which the drain
check reports as an unchecked tail. The new stimulus of ``reset_half``
moved that beat, so it survives the new bench. Like seed 3, 18, it changes
only which groups drop at the full-FIFO boundary.

A known fault
~~~~~~~~~~~~~

The short-reset check of ``reset_quarter`` was first written with the pin
low for one ``clk_core`` cycle, falling right after a ``clk_half`` edge, so
that no ``clk_half`` edge sees the synchronized reset. That reset empties
the write side of every FIFO and resets the slices, but none of the read
sides, the funnel or the export, so stale records leave on the lanes. The
specification (Resets) asks for every FIFO to be emptied on both sides and
gives no minimum length for a domain reset after power-on, so this is a
fault of releases 1.3 to 3.0. Revision 4 mends it, and the check is part of
revision 4's bench (see Revision 4), where it fails on revision 3's RTL::

    ERROR cycle 4569: phy_valid 1111 while no record may leave

Bench time
~~~~~~~~~~

Simulated time of the twelve runs on revision 3 (the simulator's final
time, rounded to the microsecond):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.0 bench
     - Release 3.1 bench
   * - ``axi``
     - 14 us
     - 14 us
   * - ``enable``
     - 9 us
     - 10 us
   * - ``overflow``
     - 33 us
     - 39 us
   * - ``random +seed=2``
     - 8 us
     - 10 us
   * - ``reset_core``
     - 5 us
     - 11 us
   * - ``reset_quarter``
     - 4 us
     - 5 us
   * - the other six runs
     - 43 us
     - 43 us
   * - all twelve
     - 117 us
     - 133 us

The bench grows by about 14%, within the half that the release allows. The
preamble and the ``sustained`` and ``idle`` runs are unchanged, and the
window and bandwidth figures of all four configurations are the same as
release 3.0's. Timed on release 1.3's configuration at four cores before
adopting the bench (``--only gatesim,mutants``), gate-level simulation went
from 170 to 178 s and the fixed mutant draw from 274 to 287 s.

Patches and record
~~~~~~~~~~~~~~~~~~

Both bench patches were made again against the new base bench, and revision
3's against the new revision 2 bench. Make now applies every revision patch
with no fuzz and only with the SHA-256 committed for it in
``eco/patches.sha256``. This was seen to fail on a changed sum and on a
missing one. With the default fuzz, one of the new bench hunks went into the
look-alike end of another task during this work; with no fuzz it is refused.

A ``--record`` run of each configuration (``--only
lock,design,bench,coverage,mutants``) on the final bench renewed the figures
and left ``runs/signoff.csv`` as it was. Coverage and the fixed draws:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - release 1.3
     - 98.6% (510 of 517)
     - 95.8% (205 of 214)
     - 86.7% (26 of 30)
     - 95% (19 of 20)
   * - revision 2, release 2.1
     - 98.5% (580 of 589)
     - 96.1% (244 of 254)
     - 86.7% (26 of 30)
     - 100% (20 of 20)
   * - revision 3
     - 98.5% (580 of 589)
     - 96.1% (244 of 254)
     - 86.7% (26 of 30)
     - 100% (20 of 20)

These equal release 3.0's. The fixed draws hold the same survivors as
before: the long counter and three skid admission mutants on revisions 2
and 3, and on release 1.3 the three skid admission mutants, a trigger
toggle held pending and a trigger request that loses its reset.

Weaknesses of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The drain check of ``wait_idle`` fails when a drain beat falls while
  ``STATUS`` is polled, and reports it as an unchecked tail. New stimulus
  had to end with empty FIFOs and quiet cycles to avoid it, and it gave
  release 3.0's bench a catch by timing alone (seed 6, 16).
- The flush upper bound has 24 cycles of slack that are the bench's, not
  the specification's. Flushes cancelled by a reset are not checked, and
  flushes occur only in ``enable``, ``overflow``, ``axi``, ``random
  +seed=2`` and the reset runs.
- The restart case reaches an early close only because the first phase
  lasts 272 + 5 cycles per core, and nothing asserts that the record before
  the flagged one was part full. The flush case reaches the skid only
  because this design publishes 8 cycles after the request.
- ``STATUS`` is polled about every 3 ``clk_half`` cycles through the short
  resets, so a shorter ``DRAINING`` pulse could pass. The check reads the
  specification as raising ``DRAINING`` only on a clear of ``TRACE_EN``.
- The write-back check relies on the four cores' loss runs being in step
  and calibrates the landing cycle on core 0 only.
- The short-reset check catches its mutant only at one phase and length. A
  two-cycle reset whose synchronized edge falls on a ``clk_half`` edge
  tests the simulator's ordering rather than the design (see Weaknesses).
- The skid proofs model one slice with its FIFO read side abstracted and
  examine 16-byte records only. The macro proofs assume functional mode.
- A missing periodic sync shows only in ``enable``'s directed case. The
  random runs use an odd ``SYNC_PERIOD`` only by chance and never set the
  ignored branch fields.
- The pad check reports the first pad byte of each core only.

Revision 4
----------

Revision 4's bench is revision 3's with ``eco/rev4/bench.patch`` applied, in
the build folder's copy of revision 3's tree, where ``eco/rev4/rtl.patch``
then changes the RTL. The model is revision 3's, whose 186 tests
pass on the revision 4 tree, because the model takes a reset and the trace
enable at the cycle its caller gives, not from the pins. The twelve runs and their stimulus stay as they were, and
the new checks sit inside four of them.

New checks
~~~~~~~~~~

Each check below was written from the specification and fails on revision
3's RTL under the revision 4 bench (run 62). Revision 3 meets the 3 and 4
cycle pulses, so each check fails through some of its cases only.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Check
     - Run
     - Stimulus and rule
     - Revision 3
   * - short core resets in traffic
     - ``reset_core``
     - 16 ``clk_core`` pulses of 1 to 4 cycles, one in each of the four
       phases against ``clk_quarter``, with every core loaded. From the
       first ``clk_quarter`` edge after the synchronizer output rises, each
       core's next record carries the overflow flag, and no packet of a
       group retired before the pin fell leaves.
     - ``core 1: first record after a domain reset has no overflow flag``,
       and a branch of a group retired before the reset left after it had
       acted (one cycle, phases 0 and 2)
   * - short core resets with the FIFO clocks gated
     - ``reset_quarter``
     - The same 16 pulses after a flush has emptied the FIFOs and their
       read clocks have gated; the lanes stay quiet for 48 cycles.
     - ``phy_valid 1111 while no record may leave`` (one cycle in every
       phase, two cycles in phases 1 and 3)
   * - one-cycle core reset that no ``clk_half`` edge sees
     - ``reset_quarter``
     - Trace off, pin low for one cycle right after a ``clk_half`` edge;
       the lanes stay quiet for 400 cycles.
     - ``phy_valid 1111 while no record may leave``
   * - ``clk_half`` resets sampled by one edge
     - ``reset_half``
     - Six pulses that one ``clk_half`` edge samples, on a ``clk_quarter``
       edge and between two, four in traffic and two with the read clocks
       gated, each after one answered flush. No ``sb_flush_done`` may come.
     - ``sb_flush_done ... after a clk_half reset sampled at one edge ...
       with no flush request since the one answered`` (all six)
   * - capture start and stop
     - ``enable``
     - Eight ``CTRL`` writes. Cores 0 and 1 retire an indirect branch in
       every cycle, so their slice clocks run, and cores 2 and 3 groups with
       no branch, so theirs have gated, when ``TRACE_EN`` is set 6 cycles
       after a clear; then all four run through a clear and a set. The
       first group traced is the one registered 2 ``clk_core`` cycles after
       the accepting ``clk_half`` edge, on every core, and after a clear the
       last one traced is registered 1 cycle after it.
     - ``core 0: the first group traced ... retired at 9461, expected
       9462`` (cores 0 and 1 one cycle early), and every clear one cycle
       early
   * - restart after a reset
     - ``reset_core``, ``reset_quarter``
     - Every core retires a distinguishable group in every cycle. After
       four ``clk_core`` pulses of 1 to 4 cycles, one in each phase, the
       first traced group is the one registered 6 ``clk_core`` edges after
       the first edge that sees ``rst_core_n`` high (specification,
       Resets); after four ``clk_quarter`` pulses, one released in each
       phase, the one registered 2 ``clk_core`` edges after the second
       ``clk_quarter`` edge that sees ``rst_quarter_n`` high.
     - not run on revision 3, which restarts on another cycle; written for
       the mutant below and failing on it (``retired at 12872, expected
       12873``)

One existing check followed revision 3's timing: a trigger counts as
cleared by a disable only if no group retired up to one cycle after the
accepting edge was traced, where it was the accepting edge itself. The
``sustained``, ``idle`` and preamble stimulus and windows are unchanged
(429 to 1433 ns and 4.00 GB/s, 210 to 2210 ns). The twelve runs simulate
142.0 us against revision 3's 133.1 us (``reset_core`` 11.3 to 13.7 us,
``reset_half`` 6.0 to 8.2 us, ``reset_quarter`` 5.0 to 8.4 us, ``enable``
9.6 to 10.4 us).

Mutants of revision 4
~~~~~~~~~~~~~~~~~~~~~

The fixed draw on revision 4 catches 25 of 30 overall and 20 of 20 in
control logic, against bars of 26 and 14, so the check stands in
``signoff/pending`` (run 62). Revision 3's bench on revision 4 caught 24,
the new checks above kept 24, and the restart check caught the lost reset
of ``trace_en_core``:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Draw
     - Place and change
     - Outcome
   * - 0
     - ``te_assembler.sv:339``, a carry term of ``lost_generate`` stuck at
       0
     - survives: it acts only when a loss count has bit 29 set, 2^29 drops
       away
   * - 8
     - ``te_clocks.sv``, ``trace_en_core`` loses its reset
     - caught by the restart check: capture restarts one group early
   * - 16, 24
     - ``te_assembler.sv:249`` and ``:251``, a constant bit of the skid
       bound inverted
     - survive: both only loosen the skid bound, which never refuses a
       group at 16-byte records. A copy of the RTL that counts skid
       refusals saw none in four bench runs and a stress run with
       ``SYNC_PERIOD`` 16, wide and far traffic and the trigger held, with
       the skid at most 19 of 24 bytes
   * - 28
     - ``te_assembler.sv:256``, a bit of ``excess`` inverted in the bound
       after a drop
     - survives: it changes a decision only for a restart group admitted in
       the cycle right after a drop, which cannot happen because a drop
       means fewer than 5 free records and a restart needs 64 (a model of
       the stage-2 arithmetic, not a proof)
   * - 30
     - ``te_assembler.sv:110``, slice 1's ``toggle_pending`` stuck at 1
     - survives: slice 1's clock never gates. Revision 2's bench caught it
       because a running slice started capture one cycle before a gated
       one, the fault that revision 4 mends. With trace off it moves only a
       ``LOSTn`` write-back from 3 to 2 cycles, which the interface allows
       and no read can see

The hand-mutated copies of the RTL gave the same decoded stream and the
same traced or dropped status for every group as revision 4 in the
``sustained``, ``overflow``, ``random``, ``enable``, ``latency`` and
``reset_core`` runs. Those probes and the model are not kept in the
project.

Weaknesses of revision 4
~~~~~~~~~~~~~~~~~~~~~~~~

- In zero-delay simulation revision 3 fails the short ``clk_core`` resets
  in traffic only at one cycle in phases 0 and 2, which the hardware would
  not; its hardware failure (one cycle, phases 1 and 3) shows only with the
  read clocks gated. The ``clk_half`` part of that fault cannot be seen in
  simulation, so the one-edge ``clk_half`` resets fail on revision 3 only
  through the flush fault.
- The short-reset checks require the export to have acted by the first
  ``clk_quarter`` edge after the synchronizer output rises. Groups retired
  between the pin falling and the slices' reset are not held to the rule
  that nothing from before the reset leaves.
- The capture check needs no loss near the write and relies on the
  stimulus to set each slice's gate state, which the bench cannot see.
- No run drives a one-edge ``clk_quarter`` pulse, a short reset during a
  flush, or a flush request at the ``clk_half`` edge that ``rst_any``
  holds after a ``clk_half`` reset.
- The model of the stage-2 arithmetic behind mutant 28 assumes an idle
  cycle before a sync that a re-enable causes.

Weaknesses
----------

- Every simulation runs without cell delays. In zero-delay simulation a
  ``clk_half`` or ``clk_quarter`` register sees the new value of a ``clk_core``
  register at a shared edge, where the hardware sees the old one. The design
  tolerates either, but crossing latencies in simulation can differ from the
  hardware's by one ``clk_core`` cycle.
- Windows stand in for exact timing: 16 cycles around enable, disable and
  reset, 8 cycles for timestamps, and placement windows for triggers. Flush
  completion is bounded with 24 cycles of slack above the specification's
  timing (see Release 3.1).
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
