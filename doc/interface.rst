Centaurus-TE interface
======================

This document gives what is seen at the ports and registers of
``centaurus_te``, revision 4. The formats of packets and records are in the
Centaurus-TE specification.

Ports
-----

West edge
~~~~~~~~~

The four retire buses stand in the cluster's core order, core 0 northmost.
``N`` is 0 to 3. All are sampled on the rising edge of ``clk_core``, with an
input delay of 450 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rtN_valid``
     - in
     - 1
     - group retired
   * - ``rtN_br_valid``
     - in
     - 2
     - branch slot valid
   * - ``rtN_br_taken``
     - in
     - 2
     - branch taken
   * - ``rtN_br_indirect``
     - in
     - 2
     - branch indirect
   * - ``rtN_excp``
     - in
     - 1
     - exception taken after the group
   * - ``rtN_target``
     - in
     - 48
     - indirect target or exception vector
   * - ``rtN_pc``
     - in
     - 48
     - address of the group's first instruction
   * - ``rtN_ctx``
     - in
     - 16
     - context ID
   * - ``clk_core``
     - in
     - 1
     - 1.0 GHz root clock, between the rt1 and rt2 groups
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz shift clock, beside ``clk_core``

East edge
~~~~~~~~~

Lane outputs change after the rising edge of ``clk_quarter_out`` and are
sampled by the PHY on its next rising edge. The output delay is 1.6 ns
against ``clk_quarter_out`` at its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``phy_lane0`` to ``phy_lane3``
     - out
     - 32 each
     - lane words, record byte ``4 j + b`` of a beat on lane ``j``, bits
       ``8 b + 7`` to ``8 b``
   * - ``phy_valid``
     - out
     - 4
     - bit ``j`` high when lane ``j`` carries a record word
   * - ``clk_quarter_out``
     - out
     - 1
     - forwarded 250 MHz clock, never gated

South edge
~~~~~~~~~~

AXI4-Lite and sideband ports are on ``clk_half``. The cluster launches the
inputs and samples the outputs on the forwarded copy ``clk_half_out``, and the
1.0 ns input and output delays count from its edge at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``sb_timestamp``
     - in
     - 64
     - cluster timestamp, sampled every ``clk_half`` cycle
   * - ``sb_trigger``
     - in
     - 1
     - one trigger request for each cycle high
   * - ``sb_flush``
     - in
     - 1
     - one flush request for each cycle high
   * - ``sb_flush_done``
     - out
     - 1
     - high for one cycle when a flush has completed
   * - ``clk_half_out``
     - out
     - 1
     - forwarded 500 MHz clock, never gated
   * - ``rst_n``
     - in
     - 1
     - divider reset, active low, asserted only with the three below
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1 each
     - domain resets, active low, asynchronous
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - both high in shift mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain ends

AXI4-Lite slave
---------------

Addresses are byte addresses. Only aligned 32-bit accesses are defined, and
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored.

- A write is accepted when both ``axi_awvalid`` and ``axi_wvalid`` are high.
  ``axi_awready`` and ``axi_wready`` rise together for one cycle, in the cycle
  after both valids are seen, and
  ``axi_bvalid`` follows in the next cycle and holds until ``axi_bready``.
  A new write is not accepted while ``axi_bvalid`` is high.
- A read is accepted when ``axi_arvalid`` is high. ``axi_arready`` is high
  for one cycle, in the cycle after the valid is seen, and ``axi_rvalid`` follows in the next cycle and holds until
  ``axi_rready``. A new read is not accepted while ``axi_rvalid`` is high.
- Valids are seen only while ``axi_bvalid`` (for reads ``axi_rvalid``) is
  low, so the next ready comes in the second cycle after the response is
  taken.
- ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` keep the value of the
  transfer that was accepted until its ready is seen, whatever address is
  on ``axi_awaddr`` or ``axi_araddr`` meanwhile.
- ``axi_arready`` stays low in the two cycles after a write to a ``LOSTn``
  register is accepted, so a read accepted after that write returns the
  count after the subtraction.
- Byte strobes apply to writable fields. A byte whose strobe is low keeps its
  value. In a write to ``LOSTn`` a byte whose strobe is low subtracts 0.
- The write response is decided by the address alone (bits 11:2), whatever
  the data and the strobes, as the table below gives. A write that returns
  ``SLVERR`` (``2'b10``) changes no register, and one with every strobe low
  returns the same response as any other.
- A read outside the map returns ``SLVERR`` and data 0. A read inside the map
  returns ``OKAY``.
- A read and a write accepted in the same cycle both complete. When they
  name the same register, the read returns the value from before the write.
- While ``clk_half`` is in reset, no ready is high and no response is
  pending, from the cycle given in the specification's Resets section. A
  transfer in the first cycle after the reset ends is accepted.

.. list-table::
   :header-rows: 1

   * - Write address
     - Registers
     - ``axi_bresp``
   * - ``0x000``, ``0x008``, ``0x00C``, ``0x010`` to ``0x01C``
     - ``CTRL``, ``SYNC_PERIOD``, ``CLOSE_CYCLES``, ``LOST0`` to ``LOST3``
     - ``OKAY``
   * - ``0x004``, ``0x020``
     - ``STATUS``, ``ID`` (read-only, the write is ignored)
     - ``SLVERR``
   * - ``0x024`` to ``0xFFC``
     - none (the write is ignored)
     - ``SLVERR``

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``CTRL``
     - RW
     - ``0x0000_0000``
     - bit 0 ``TRACE_EN``
   * - ``0x004``
     - ``STATUS``
     - RO
     - ``0x0000_01F0``
     - bit 0 ``ACTIVE``, bit 1 ``DRAINING``, bits 7:4 ``EMPTY`` per core,
       bit 8 ``IDLE``
   * - ``0x008``
     - ``SYNC_PERIOD``
     - RW
     - ``0x0000_0100``
     - bits 15:0, admitted groups between syncs, 16 to 65535
   * - ``0x00C``
     - ``CLOSE_CYCLES``
     - RW
     - ``0x0000_0010``
     - bits 7:0, cycles a record stays open, 1 to 255
   * - ``0x010`` to ``0x01C``
     - ``LOST0`` to ``LOST3``
     - RO, write subtracts
     - ``0x0000_0000``
     - dropped groups of core 0 to 3, saturating at ``0xFFFF_FFFF``
   * - ``0x020``
     - ``ID``
     - RO
     - ``0x5445_03nn``
     - bits 7:0 ``ASM_BYTES`` (``0x10`` in this block), bits 15:8 version 3,
       which revision 4 keeps, bits 31:16 ``0x5445``

- ``SYNC_PERIOD`` and ``CLOSE_CYCLES`` are read back as written. A
  ``SYNC_PERIOD`` below 16 acts as 16, and a ``CLOSE_CYCLES`` of 0 acts as 1.
- In ``CTRL``, ``SYNC_PERIOD``, ``CLOSE_CYCLES`` and ``STATUS`` the bits
  outside the listed fields read 0, and writes to them are ignored.
- ``STATUS.ACTIVE`` is ``TRACE_EN``. Capture follows it at the second
  ``clk_core`` edge after the change (specification, Trace enable and disable). ``DRAINING`` is
  high from a clear of ``TRACE_EN`` until every FIFO is empty, ``phy_valid``
  is low and nothing has been pending for 3 ``clk_half`` cycles, or until
  ``TRACE_EN`` is set again. ``EMPTY[N]`` is high while FIFO ``N`` holds no
  published record. ``IDLE`` is high when ``ACTIVE`` and ``DRAINING`` are
  both low.
- A write to ``CTRL`` that sets ``TRACE_EN`` while ``DRAINING`` is high
  starts capture at once. The new trace starts with a sync on every core.
- Every core starts capture in the same ``clk_core`` cycle after a write
  that sets ``TRACE_EN``, whether its slice clock was running or gated:
  the first group traced on each core retired in that same cycle.

Loss counts
~~~~~~~~~~~

``LOSTn`` counts the groups that core ``n`` retires with trace enabled and
that its slice drops. Software takes the count by reading ``LOSTn`` and
writing back the value that it read. The write subtracts the written value
from the count, and drops that fall between the read and the write-back stay
in the count. The sum of the values read over any sequence of such pairs
therefore equals the drops of that core, up to saturation, when no
``clk_core`` or ``clk_half`` reset falls between a read and its write-back.

The subtraction takes effect in one ``clk_core`` cycle of the slice, 2 or 3
``clk_core`` cycles after the end of the cycle in which the write is
accepted, and gives::

    new count = min(max(count - value, 0) + dropped, 0xFFFF_FFFF)

where ``value`` is ``axi_wdata`` with each byte whose strobe is low taken as
0, and ``dropped`` is 1 when the core drops a group in that cycle. The
difference stops at 0 when the value is larger than the count, and a drop in
that cycle is counted. The count stops at ``0xFFFF_FFFF``, and it is
saturated exactly when it equals ``0xFFFF_FFFF``. A drop leaves a saturated
count unchanged.

.. list-table::
   :header-rows: 1

   * - Count
     - Write data
     - Strobes
     - Drop in that cycle
     - New count
   * - ``0x0000_03E8``
     - ``0x0000_03E8``
     - ``1111``
     - no
     - ``0x0000_0000``
   * - ``0x0000_03E8``
     - ``0x0000_03E8``
     - ``1111``
     - yes
     - ``0x0000_0001``
   * - ``0x0000_03E8``
     - ``0x0000_1388``
     - ``1111``
     - no
     - ``0x0000_0000``
   * - ``0x0001_2345``
     - ``0xFFFF_FFFF``
     - ``0011``
     - no
     - ``0x0000_2346``
   * - ``0x0000_1234``
     - any
     - ``0000``
     - no
     - ``0x0000_1234``
   * - ``0xFFFF_FFFE``
     - ``0x0000_0000``
     - ``1111``
     - yes
     - ``0xFFFF_FFFF``, saturated
   * - ``0xFFFF_FFFF``
     - ``0x0000_0000``
     - ``1111``
     - yes
     - ``0xFFFF_FFFF``, saturated
   * - ``0xFFFF_FFFF``
     - ``0xFFFF_FFFF``
     - ``1111``
     - no
     - ``0x0000_0000``
   * - ``0xFFFF_FFFF``
     - ``0xFFFF_FFFF``
     - ``1111``
     - yes
     - ``0x0000_0001``

A read of ``LOSTn`` that is accepted after a write to it returns the count
after the subtraction, because ``axi_arready`` is held low for the two
``clk_half`` cycles after the write. A read accepted in the same cycle as the
write returns the count before it.

The subtraction lands whatever reset another domain is in. Two resets change
the outcome:

- A ``clk_core`` reset zeroes the count, and the reset wins over a
  subtraction that lands while it is asserted.
- A ``clk_half`` reset zeroes the value held for the slices. A write-back
  whose subtraction has not yet landed in a slice when that reset is
  asserted subtracts either its value or 0 there, never more.

While ``clk_half`` is in reset no write is accepted, as for the other
registers.

Revision 3
~~~~~~~~~~

Revision 3 (releases 3.0 and 3.1) has the same ports and registers and
differs from revision 4 in these points:

- A capture started with the group registered 1 ``clk_core`` cycle after
  the ``clk_half`` edge that accepted the ``CTRL`` write on a running slice
  clock and 2 cycles after it on a gated one, and stopped 1 cycle after it.
- A ``clk_core`` reset whose pin was sampled low at one to three edges
  could leave FIFO read sides, the funnel or the export unreset, so stale
  records could leave on the lanes.
- A ``clk_half`` reset that one edge sampled, after an odd number of
  flushes, raised ``sb_flush_done`` with no request.

Revision 2
~~~~~~~~~~

Revision 2 (releases 2.0 and 2.1) differs from revision 3 in these points:

- A write to ``STATUS`` or ``ID`` was ignored and returned ``OKAY``.
- ``ID`` read ``0x5445_02nn`` (version 2).

Revision 1
~~~~~~~~~~

Revision 1 (release 1.3) differs from revision 2 in these points:

- A write of any value to ``LOSTn`` cleared the count to 0, whatever the
  data and the strobes, and a drop in the clear cycle was lost from the
  count.
- A clear that reached a slice while any clock domain was in reset was lost,
  although the write returned ``OKAY``.
- ``axi_arready`` was not held after a write to ``LOSTn``, so a read
  accepted in the next cycle could return the count from before the clear.
- ``ID`` read ``0x5445_01nn`` (version 1).
- ``axi_wdata[31:16]`` and ``axi_wstrb[3:2]`` were not read. Revision 2
  reads them for the value that a write to ``LOSTn`` subtracts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read in one cycle
     - both complete; the read sees the old value
   * - write to ``STATUS`` or ``ID`` and a read of it, in one cycle or one
       behind the other
     - the write returns ``SLVERR`` and the read returns the unchanged value
       with ``OKAY``
   * - write response waiting for ``axi_bready`` while the next write address
       is on ``axi_awaddr``
     - ``axi_bresp`` stays the response of the accepted write, and the next
       write is accepted once the response is taken
   * - read data waiting for ``axi_rready`` while the next read address is on
       ``axi_araddr``
     - ``axi_rdata`` and ``axi_rresp`` stay those of the accepted read, and the
       next read is accepted once the data is taken
   * - write to ``STATUS`` or ``ID`` right after a write to ``LOSTn``
     - ``SLVERR``, and the subtraction lands as it would alone
   * - write to ``STATUS`` or ``ID`` in the first cycle after a ``clk_half``
       reset
     - accepted, ``SLVERR``, and every register keeps its reset value
   * - write to ``LOSTn``, then a read of it
     - ``axi_arready`` is low in the two cycles after the write, and the read
       returns the count after the subtraction
   * - writes to two ``LOSTn`` registers in turn
     - each subtracts its own value, because a write is accepted at least 3
       cycles after the one before
   * - write-back to ``LOSTn`` and a drop of that core in the cycle in which
       it lands
     - both count, as ``min(max(count - value, 0) + 1, 0xFFFF_FFFF)``
   * - write-back to ``LOSTn`` during a ``clk_quarter`` reset
     - the subtraction lands as outside the reset
   * - write-back to ``LOSTn`` during a ``clk_core`` reset
     - ``OKAY``. The reset zeroes the count, and a subtraction that lands
       after the reset ends is taken from the new count
   * - ``clk_half`` reset after a write-back to ``LOSTn`` is accepted and
       before it lands
     - the count loses the value or nothing
   * - two ``sb_trigger`` cycles before a slice emits the first
     - one trigger packet
   * - ``sb_trigger`` during overflow
     - the trigger follows the overflow and sync of the first admitted group
   * - ``sb_trigger`` while trace is disabled
     - ignored
   * - ``sb_flush`` during a flush
     - merged, one ``sb_flush_done``
   * - ``sb_flush`` while trace is disabled or draining
     - ``sb_flush_done`` once the drain has sent every record; ``DRAINING``
       may rise, and ``IDLE`` fall, while the flush is in progress
   * - ``TRACE_EN`` cleared during a flush
     - both complete, one ``sb_flush_done``
   * - domain reset during a flush
     - the flush is dropped and no ``sb_flush_done`` is given
   * - sync due in a cycle with no group
     - the sync waits for the next admitted group
   * - ``CLOSE_CYCLES`` close and a full record in one cycle
     - the record is published once
