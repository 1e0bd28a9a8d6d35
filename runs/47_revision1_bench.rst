Revision 2 bench on release 1.3
===============================

Revision 2 makes a write to ``LOSTn`` subtract the written value from the
count, lets the subtraction land whatever reset another domain is in, holds
``axi_arready`` low for two ``clk_half`` cycles after a ``LOSTn`` write and
reads version 2 in ``ID``. We ran the revision 2 bench and the saturation
bench on the frozen RTL of release 1.3, to see that the new checks catch the
behaviour of revision 1, and on the revision 2 RTL, where they must pass.
All of it ran on commit ``31e79b2`` with ``eco/bench.patch``,
``eco/model.patch`` and ``eco/rtl.patch`` as they stood for this record
(SHA-256 ``89c569025c72`` of the RTL patch and ``02b9a102b3c0`` of the
bench patch).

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
  passed. The model has no release 1.3 form of the count, so its tests were
  seen to fail instead on a scratch copy of the model with one deliberate
  error at a time: a clear in place of the subtraction (12 tests fail), the
  drop of the landing cycle left out (12), no saturation (8) and the strobes
  ignored (3).

Release 1.3
-----------

Every run fails on ``ID``, which reads ``0x5445_0110``. The table gives what
else failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - Failing checks besides ``ID``
   * - ``overflow``
     - 62
     - all 45 write-backs with a loss run on both sides read 6 where 16
       drops were due; the sums of the write-backs and the last read fall
       short of the stream's lost groups on every core; all four reads right behind a write with
       the slice clock running read 0; ``axi_arready`` high after a
       ``LOSTn`` write, 8 times
   * - ``axi``
     - 130
     - ``axi_arready`` high after each of the 129 ``LOSTn`` writes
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
   ERROR cycle 26608: core 0: LOST of 5111 less 0x00000101 (strobes 1111) reads 0 right behind the write with the slice clock running, expected 4854
   ERROR cycle 26662: core 3: LOST of 5101 less 0xffffffff (strobes 0000) reads 0 right behind the write with the slice clock running, expected 5101
   ERROR cycle 27150: core 0: LOST write-backs and the last read add up to 2017, the stream shows 6991 lost groups
   ERROR cycle 1174: core 1: LOST of 213 reads 213 after a write-back during the reset, expected 0
   ERROR cycle 1182: register 0x018 reads 0x000000d9, expected 0x00000000 (mask 0xffffffff)
   ERROR cycle 3676: core 3: LOST of 562 reads 562 right behind a write of 281 in the first cycle after the reset, expected 281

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
   FAIL loss count saturation: exit status 1, log /var/cache/centaurus_te/benchwork/release/saturation.log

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

All twelve runs pass, in the sign-off command and in the RTL simulator, in
1.9 s of simulation together. Under overload 74 write-backs were made,
45 of them with a loss run on both sides, each of which read exactly the
drops of its window. ``make eco-function`` passes lock, design and bench.
The saturation bench passes its six cases:

.. code-block:: text

   case zero drop            pass: landed 0xffffffff, read 0xffffffff
   case zero no-drop         pass: landed 0xffffffff, read 0xffffffff
   case all-ones drop        pass: landed 0x00000001, read 0x00000007
   case all-ones no-drop     pass: landed 0x00000000, read 0x00000000
   case partial drop         pass: landed 0xff443400, read 0xff443406
   case partial no-drop      pass: landed 0xff4433ff, read 0xff4433ff
   PASS loss count saturation: 6 cases, log build/eco/bench/saturation.log

``signoff run signoff/centaurus_te_eco.toml --only
lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lines
     - 98.5% (590 of 599)
     - 90%
   * - branches
     - 96.0% (240 of 250)
     - 90%
   * - mutants, all
     - 73.3% (22 of 30), **fails**
     - 85% (26 of 30)
   * - mutants, control
     - 95% (19 of 20)
     - 70% (14 of 20)

The only new line left uncovered is the branch for a sum above
``0xFFFF_FFFF``, which only a count near saturation reaches.

Mutant survivors
----------------

Mutant 23 (a propagate of slice 2's subtraction stuck at 1) survived the
first run on this RTL. The gated write of ``0xA000`` (strobe ``0010``) to a
count of about 4,600 on core 2, which must leave 0, now catches it. The
other survivors of the draw are these:

- 16, 24 and 29 change the skid admission arithmetic. They are release
  1.3's survivors 15, 21 and 24. A trial run, not kept, sent three bursts of
  400 groups on every core, of every address length and with held atoms, at
  ``SYNC_PERIOD`` 16 and ``CLOSE_CYCLES`` 255, with a trigger request in
  every ``clk_half`` cycle for 300 cycles of each burst. None of the three
  failed it.
- 31 holds slice 1's clock request on, as release 1.3's 25 did.
- 0, 20, 26 and 30 are in the carry logic of the new count (``lost_generate``,
  ``lost_upper_ones`` and ``lost_count_ones``). Counts that pass 4,095 (every
  core reaches about 5,100 in ``overflow``) and single-bit writes of bits 0
  to 31 to a count of 0 on every core did not catch them. We found no input
  at the ports that does.
- 109 (control) removes a reset of the held trigger request, like release
  1.3's 108.

On the RTL patch before this one the draws gave 25 of 30 and 18 of 20, and
three of the survivors (19, 93 and 106) were in the saturation logic. The
saturation bench fails two of its cases when slice 0's
``lost_loaded_full`` is forced to 0 in a scratch copy, but it forces the
count by name, so it cannot count for the sign-off command.

Open and not checked
--------------------

- The mutant bar of 26 of 30 is not met.
- Only one of the two outcomes allowed for a write in flight at
  ``rst_half_n`` was produced: the subtraction landed. The case in which the
  reset zeroes the value before the slice takes it was not reached.
- The check of the drop in the landing cycle assumes that ``LOSTn`` is
  sampled a fixed number of cycles after the read is accepted.
- The saturation cases run only in the model tests and the saturation bench,
  at 16-byte records.
