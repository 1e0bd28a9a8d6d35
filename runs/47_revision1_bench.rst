Revision 2 bench on release 1.3
===============================

Revision 2 makes a write to ``LOSTn`` subtract the written value from the
count, lets the subtraction land whatever reset another domain is in, holds
``axi_arready`` low for two ``clk_half`` cycles after a ``LOSTn`` write and
reads version 2 in ``ID``. We ran the revision 2 bench and the saturation
bench on the frozen RTL of release 1.3, to see that the new checks catch the
behaviour of revision 1, and on the revision 2 RTL, where they must pass.
All of it ran on commit ``31e79b2`` with the patches of ``eco/`` at these
SHA-256 prefixes:

.. list-table::
   :header-rows: 1

   * - Patch
     - SHA-256
   * - ``eco/rtl.patch``
     - ``f2b799948ca1``
   * - ``eco/bench.patch``
     - ``628733a7d9c5``
   * - ``eco/model.patch``
     - ``8b973f6b690a``

The RTL patch is the one finalized for timing, in which each slice takes
the count less the value into ``lost_base`` at the sampling edge and adds 0,
1 or 2 in the request cycle.

What was run
------------

- The twelve runs of ``eco/design.json`` through the sign-off command's
  bench check: on revision 2 in its own configuration, and on release 1.3 in
  a scratch configuration outside the repository whose design description
  names ``rtl/`` instead of the patched copy and keeps the patched bench.
  The same twelve runs through the RTL simulator (``RTL_SIM``) gave the same
  verdicts and the same error counts on both.
- The saturation bench, ``make eco-saturation``, and on release 1.3 the same
  target with ``ECO_SATURATION_RTL`` set to the files of ``rtl/``.
- ``python3 -m pytest -q build/eco/tree/model`` after ``make eco-tree``: 74
  passed. The model patch is unchanged from the first form of this record.
- ``signoff run signoff/centaurus_te_eco.toml --only
  lock,design,bench,coverage,mutants -j 4``, on the revision 2 tree.

Carry rounds
------------

The first mutant run on the final RTL patch caught 23 of 30 and 20 of 20.
Two of the survivors were in the increment of ``lost_base`` by 2
(``lost_upper_ones`` of slices 1 and 2), which a loss run uses when a drop
falls both at the sampling edge and in the request cycle. The write-backs
under overload left ``lost_base`` at 8 in every round, so its carries never
ran past bit 3.

The overflow run now has carry rounds. After the write-back rounds it waits
for the start of a loss run on core 0 and writes ``0xFFFF_FFFF``, which is
more than the count. The count then holds only the drops from the landing
on, so the read after it gives the cycle in which the write landed, 10
cycles after the sample of the read before it in both simulators. After
5000 cycles of overload each core in turn gets these rounds at the start
of a loss run, each a read, a write and two reads:

- a write of the read less ``2^n + 1 - 10``, so that ``lost_base`` is
  ``2^n - 1`` for the largest ``n`` that the count allows (12 on every core),
- sixteen writes that leave ``lost_base`` at ``2^11 - 1`` or just below, with
  one or two retire cycles of the core left empty at eight offsets from the
  write, so that the sampling edge and the request cycle see every one of
  the four combinations of drop and no drop,
- a write that leaves ``lost_base`` at ``2^9 - 1``,
- a write of the count at the landing itself, which leaves ``lost_base`` at
  -1 with a drop at both edges, so that both sums carry through all 33 bits,
- a write of more than the count (``0x0100_0000`` above the read on core 0,
  ``0x0001_0000`` above it on core 1, ``0x8000_0000`` on core 2 and
  ``0x0800`` above it on core 3), whose read must give the same landing
  cycle as on core 0.

Each read after a write must equal the read before it less the value, plus
every drop in between, or the landing cycle's drop alone where the value
was more than the count. A round in which the reads around the write do not
both rise in every cycle fails, because its subtraction is then unknown.
The values subtracted go into the sum checked against the stream at the
end of the run. With them the run takes 0.7 s in the sign-off command's
build, and the twelve runs 2.3 s together.

Release 1.3
-----------

Every run fails on ``ID``, which reads ``0x5445_0110``. The table gives what
else failed. The bench prints its first 80 errors, so the counts of the
overflow run below come from a scratch copy of the bench without that limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - Failing checks besides ``ID``
   * - ``overflow``
     - 130
     - all 45 write-backs with a loss run on both sides read 6 where 16
       drops were due, 72 reads of the carry rounds, the four reads right
       behind a write with the slice clock running, and ``axi_arready``
       high after a ``LOSTn`` write, 8 times
   * - ``axi``
     - 130
     - ``axi_arready`` high after 128 ``LOSTn`` writes, and ``ID`` a second
       time
   * - ``reset_quarter``
     - 3
     - the write-back to ``LOST1`` during ``rst_quarter_n`` and the
       ``LOST2`` write in the first cycle after it are both lost
   * - ``reset_half``
     - 3
     - the ``LOST3`` read right behind a write in the first cycle after
       ``rst_half_n`` returns the count from before the write;
       ``axi_arready`` high after that write
   * - ``reset_core``
     - 2
     - ``axi_arready`` high after the ``LOST3`` write in the first cycle
       after ``rst_core_n``
   * - the other seven
     - 1 each
     - none

.. code-block:: text

   ERROR cycle 966: core 0: LOST reads 6 after the write-back of 18 in a loss run, expected 16 drops
   ERROR cycle 1174: core 1: LOST of 213 reads 213 after a write-back during the reset, expected 0
   ERROR cycle 3676: core 3: LOST of 562 reads 562 right behind a write of 281 in the first cycle after the reset, expected 281

On release 1.3 a write clears the count, so the first write of more than
the count gives a landing cycle of 11, and the carry rounds built on it
expect values that no count can have. The bookkeeping of the values
subtracted then overflows, and the sum against the stream is skipped on
every core. That check was seen to fail on release 1.3 in the first form of
this record, before the carry rounds.

The saturation bench fails five of its six cases on release 1.3, since a
clear leaves 0 where revision 2 keeps or subtracts from a saturated count.
A write of ``0xFFFF_FFFF`` without a drop leaves 0 in both revisions.

.. code-block:: text

   case zero drop            FAIL: landed 0xffffffff, read 0x00000006
   case zero no-drop         FAIL: landed 0xffffffff, read 0x00000000
   case all-ones drop        FAIL: landed 0x00000001, read 0x00000006
   case all-ones no-drop     pass: landed 0x00000000, read 0x00000000
   case partial drop         FAIL: landed 0xff443400, read 0x00000006
   case partial no-drop      FAIL: landed 0xff4433ff, read 0x00000000
   LOSS COUNT FAIL: 9 errors

Release 1.3 passed these checks, so they do not tell the revisions apart:

- the write-back during ``rst_core_n`` and the write in the first cycle
  after it, because the reset zeroes the count in both,
- the write-back in flight at ``rst_half_n``, which landed in both,
- ``LOST2`` kept through a ``clk_half`` reset,
- the reads right behind a write with the slice clock gated and the two
  pairs of writes to two ``LOSTn`` in turn, because the writes before them
  had already cleared the counts,
- single-bit writes to a count of 0, which leave 0 in both.

Revision 2
----------

All twelve runs pass, in the sign-off command and in the RTL simulator.
Under overload 155 write-backs were made, 45 of them in the write-back
rounds with a loss run on both sides and 81 in carry rounds. The
saturation bench passes its six cases:

.. code-block:: text

   case zero drop            pass: landed 0xffffffff, read 0xffffffff
   case zero no-drop         pass: landed 0xffffffff, read 0xffffffff
   case all-ones drop        pass: landed 0x00000001, read 0x00000007
   case all-ones no-drop     pass: landed 0x00000000, read 0x00000000
   case partial drop         pass: landed 0xff443400, read 0xff443406
   case partial no-drop      pass: landed 0xff4433ff, read 0xff4433ff
   PASS loss count saturation: 6 cases, log build/eco/bench/saturation.log

Coverage and mutants:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the carry rounds
     - With them
     - Bar
   * - lines
     - 98.5% (580 of 589)
     - 98.5% (580 of 589)
     - 90%
   * - branches
     - 96.1% (244 of 254)
     - 96.1% (244 of 254)
     - 90%
   * - mutants, all
     - 76.7% (23 of 30)
     - 83.3% (25 of 30), **fails**
     - 85% (26 of 30)
   * - mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 70% (14 of 20)

The "before" column ran on an RTL patch that differed from ``f2b799948ca1``
only in the form of the assertion ``LostSubtrahendStable``, which the
mutant check leaves out. The uncovered branch for a sum above
``0xFFFF_FFFF`` is reached only by a count near saturation.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 340 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

Mutant survivors
----------------

Mutants 20 (``lost_upper_ones`` of slice 2 at level 2, bit 14, stuck at 0)
and 29 (the same of slice 1 at level 4, bit 23, inverted) survived the first
run and are now caught in the overflow run. Mutant 29 fails the first carry
round on core 1 (``LOST of 5646 less 0x00000617 (lost_base 2**12 - 1) reads
33558535, expected 4103``) and mutant 20 the round that leaves ``lost_base``
at -1 on core 2 (``LOST of 543 less 0x00000228 (lost_base -1) reads 5,
expected 7``). These survive:

- 0 drops the carry term of slice 0's subtraction from bits 29 and 30
  (``lost_generate`` at level 1, bit 30). That term is 1 only while the count
  has bit 29 set, which takes 2\ :sup:`29` drops, so no run of the bench can
  reach it. The saturation bench forces the count near ``0xFFFF_FFFF``, but
  none of its values meets the term either, and it does not count for the
  sign-off command.
- 16, 24 and 28 change the skid admission bound (``excess_if_admitted``,
  ``headroom_if_admitted`` and ``dropped_sum``). They are release 1.3's
  survivors 15, 21 and 24. Mutant 28 acts only where a cycle without an
  admitted group follows one that left an excess of 3 or more, through the
  branch of ``excess_if_dropped`` that no run covers. We did not find such
  an input in this round, and a trial in the first form of this record did
  not either.
- 30 holds slice 1's clock request on, as release 1.3's 25 did. A slice
  whose clock runs when it could stop changes no output that the bench
  checks exactly, and we found none that it could. The third round below
  found one and catches it.

Open and not checked
--------------------

- The mutant bar of 26 of 30 is not met in this round (25 of 30). The third
  round below meets it.
- The landing cycle that the carry rounds aim at is measured in the run,
  not taken from the specification, and the four combinations of drop and
  no drop were confirmed by a scratch copy of the bench that printed the
  slice's registers. The bench itself cannot see which offset met which
  edge.
- The write of the count at the landing (``lost_base`` of -1) runs only with
  a drop at both edges. With an empty cycle at either edge the outcome
  depends on where the empty cycle falls, which the bench does not know.
- Only one of the two outcomes allowed for a write in flight at
  ``rst_half_n`` was produced: the subtraction landed.
- The check of the drop in the landing cycle assumes that ``LOSTn`` is
  sampled a fixed number of cycles after the read is accepted.
- The saturation cases run only in the model tests and the saturation bench,
  at 16-byte records.
- ``lock`` was not applicable in the private copy in which the figures above
  were made, and passed in ``make eco-function`` on the repository.

Third round
-----------

Mutant 30 holds ``toggle_pending`` of slice 1 at 1, so the clock request of
slice 1 never falls and its gate stays open. With trace disabled and the
slices idle, the gates of the other slices are closed. A write that sets
``TRACE_EN`` raises the request at once, but the gate enable is a register,
so a gated slice first samples ``TRACE_EN`` and its retire bus one
``clk_core`` edge later than a slice whose gate is open. Under the mutant
core 1 therefore starts its stream with the group of one cycle earlier than
the other three cores. The bench accepted that because a group next to an
enable may be traced or not.

We also followed the toggles. A flush or a ``LOSTn`` write is sampled one
``clk_core`` cycle earlier in slice 1, but the subtraction lands before the
next read of ``LOSTn`` can be accepted in both cases, and the earlier rise
of ``DRAINING`` during a flush with trace disabled is left open by the
specification. Neither was used.

The enable run now keeps the enable from idle that follows the flush with
trace disabled, while every core retires a group in every cycle. At the end
of the run each core must have a group in each of the 16 cycles after the
write, and the first traced group of every core must have retired in the
same cycle as that of core 0. The check rests on the four slices being
alike, since the interface specification does not give the cycle in which
capture starts. The check adds no simulated time, and the twelve runs take
2.3 s together as before. Mutant 30 fails the enable run. There the write
is accepted at cycle 5802, and cores 0, 2 and 3 start with the group retired
at 5804, core 1 with that of 5803:

.. code-block:: text

   ERROR cycle 8704: core 1: the first group traced after the enable at 5802 retired at 5803, core 0's at 5804

The figures come from ``signoff run signoff/centaurus_te_eco.toml --only
lock,design,bench,coverage,mutants --out build/eco/signoff/function -j 4``
in a private copy of commit ``333c39f`` with the new bench patch. The RTL
and model patches are unchanged.

.. list-table::
   :header-rows: 1

   * - Patch
     - SHA-256
   * - ``eco/rtl.patch``
     - ``f2b799948ca1``
   * - ``eco/bench.patch``
     - ``e6291139b18b``
   * - ``eco/model.patch``
     - ``8b973f6b690a``

.. list-table::
   :header-rows: 1

   * - Check
     - Second round
     - Third round
     - Bar
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - all
   * - lines
     - 98.5% (580 of 589)
     - 98.5% (580 of 589)
     - 90%
   * - branches
     - 96.1% (244 of 254)
     - 96.1% (244 of 254)
     - 90%
   * - mutants, all
     - 83.3% (25 of 30)
     - 86.7% (26 of 30)
     - 85% (26 of 30)
   * - mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 70% (14 of 20)

.. code-block:: text

   PASS  bench        16 of 16 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 128 s
   FAIL  mutants      2 of 3 items passed, 327 s
           fail pending/all: nothing fails under the pending row centaurus_te_eco:mutants:all: remove the row

The item ``all`` now passes with ``86.667 % (at least 85), 26 of 30
caught``. The mutant check still fails, only because the row
``centaurus_te_eco:mutants:all`` in ``signoff/pending`` no longer matches a
failure.

Mutants 0, 16, 24 and 28 survive for the reasons given above. This round
did not work on them.

Open after the third round:

- the row in ``signoff/pending``, which was left as it stands,
- the new check on the netlists, since the gate-level runs were not part of
  the command above,
- ``lock``, which was not applicable in the private copy,
- release 1.3, on which the new check was not run.

The enable run also passed in the four-state RTL simulator, in a build
without the FIFO write monitor.

Skid admission survivors
------------------------

After the release run of commit ``5062aee`` we looked again at mutants 16, 24
and 28. The check ``signoff run signoff/centaurus_te_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on that commit gave the figures of
run 53 (26 of 30 and 20 of 20, lines 98.47% and branches 96.06%) with the
same four survivors. The sign-off's mutated netlist makes these changes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Slice
     - Change
     - Effect on the bound
   * - 16
     - 3
     - the constant 3 in ``admitted_base + 3`` becomes 1
     - for a 3-byte address the excess is up to 2 lower and the headroom up
       to 2 higher
   * - 24
     - 3
     - the base 25 of ``headroom_if_admitted[1]`` becomes 29
     - for a 1-byte address the headroom is 4 higher
   * - 28
     - 0
     - bit 1 of ``excess`` is inverted into ``dropped_sum``
     - ``excess_if_dropped`` is taken from ``excess`` XOR 2

``excess`` and ``skid_headroom`` are read only by ``skid_room`` and by their
own next values, so a mutant reaches an output only if it changes an
admission decision. We find by reasoning that none of the three can do so at
16-byte records:

- Only a sync group and the timestamp cycle after it carry more than the
  15 bytes that drain in a cycle, and ``te_regs`` holds ``SYNC_PERIOD`` at
  16 or more, so ``excess`` is back at 0 before the next sync. ``excess``
  stays at 8 or less, and the skid bound never refuses a group.
- Mutants 16 and 24 only loosen the bound. A looser bound can admit only
  more, and the design's bound refuses nothing, so the decisions agree.
- Mutant 28 differs only after a restart group admitted with an overflow,
  a sync, atoms, a 6-byte address and a held trigger (``excess`` 5),
  followed by a cycle that admits nothing. The mutant then carries an
  excess of 1 and a headroom of 23 into the next cycle. A group there needs
  8 bytes at most, and the break check refuses it only with a loss pending,
  which needs a group dropped in the cycle between. That cannot happen,
  because the restart needed 64 free records, that cycle needs 5, and
  ``ts_valid`` falls only with a ``clk_half`` reset.
- In every cycle that admits nothing, ``excess + dropped_bytes`` is at most
  15, so ``excess_if_dropped`` is always 0. This is the branch of ``excess_if_dropped``
  in the patched ``te_assembler.sv`` (line 257) that coverage never takes.

A formal check of one slice and a simulation with a shadow of each mutant,
both on modified copies of the RTL outside the repository, agreed with this
argument. They are not part of the project and do not rebuild from it, so
the argument stands as reasoning, not as a proof. It covers 16-byte records
only, assumes the behaviour of ``te_regs`` and ``te_clocks`` that it quotes,
and argues the clock gates on paper.

We wrote no new test, since a test must change an output and these mutants
change none. The finding stands as a weakness of the design's own checking:
at 16-byte records the skid bound is never the limiting check, so any
mutant that only loosens it survives. The bound still guards a
``SYNC_PERIOD`` below 16, which the clamp in ``te_regs`` rules out.
