Centaurus-TE specification
==========================

Centaurus-TE is the trace encoder of one four-core CPU cluster. Each core
retires at most one group of instructions per ``clk_core`` cycle on its own
retire bus. A slice for each core turns the group's branches into atoms,
compresses indirect targets and exception addresses against the last address
it sent, and writes the packets into records in a per-core FIFO. A funnel
drains the four FIFOs round-robin, and the export unit stripes the records
onto four 32-bit lanes to the trace PHY at 250 MHz. Software configures the
block over AXI4-Lite.

The block is hardened flat in ASAP7 as one level, ``centaurus_te``, at
1.0 GHz on ``clk_core``, with 16 ``fakeregfile_128x64`` macros. The ports,
registers and what software and the PHY see are given in the Centaurus-TE
interface.
This document gives the function, the formats, the clocks, the resets and
the physical plan.

This is revision 4. It differs from revision 3 (release 3.0) in the reach
of a short domain reset (see Resets and Flush), in the cycle at which a write
to ``CTRL`` starts and stops capture (see Trace enable and disable), and in
the source of the beat phase (see Clocks). The register map is unchanged, so
``ID`` still reads version 3. Revision 4 is laid out anew from its own RTL by
the flow of release 1.3 (see Revision 4 build). The physical figures below
are each named with their run, those of revision 4 from run 62.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``te_capture`` (x4)
     - clk_core
     - retire bus input register, branch classification
   * - ``te_atom_packer`` (x4)
     - clk_core
     - atoms from conditional and direct branches, atom packets
   * - ``te_addr_compressor`` (x4)
     - clk_core
     - last-sent address, address packets, sync and timestamp packets
   * - ``te_assembler`` (x4)
     - clk_core
     - admission, byte crossbar, open-record writes, skid buffer, overflow
   * - ``te_trace_fifo`` (x4)
     - clk_core write, clk_half read
     - record pointers, four macros behind ``te_sram_2clk``
   * - ``te_slice`` (x4)
     - clk_core, clk_half
     - the five units above for one core
   * - ``te_funnel``
     - clk_half
     - round-robin over the four FIFOs, record hand-off to the export
   * - ``te_export``
     - clk_quarter
     - records onto lane words, ``phy_valid``
   * - ``te_regs``
     - clk_half
     - AXI4-Lite slave, configuration, status, timestamp and sideband
   * - ``te_clocks``
     - clk_core
     - scan clock muxes, divider, root clock gates, reset synchronizers

Macros, clock gates, clock muxes and synchronizers sit behind the wrappers
``te_sram_2clk``, ``te_clock_gate``, ``te_clock_mux`` and ``te_sync``.

Slice pipeline
--------------

Stages are counted from the rising edge that registers the retire bus.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - retire bus registered at the west edge
   * - 2
     - admission, branch classification, byte-wise compare of the target
       against the reference address, first-differing-byte encode and
       reference update
   * - 3
     - the cycle's packets packed into one stream of at most 20 bytes
   * - 4
     - lane offset from the record fill, skid count, publish decision, record
       slot and write mask
   * - 5
     - byte crossbar (a five-level byte shifter over a 39-byte window), skid
       buffer and record register
   * - 6
     - falling-edge macro input registers, masked write on the next rising
       edge

A group's bytes reach the macro 5 ``clk_core`` cycles after the edge that
registers the retire bus, or 6 for atoms that are held for one cycle. The
compare, encode and reference update form one loop and stay in stage 2, so
back-to-back indirect branches each compare against the address sent just
before.

The FIFO read side gives a record 2 ``clk_half`` cycles after the funnel
pops it.

Retire bus
----------

Each core drives 120 bits into its slice on every ``clk_core`` cycle. There
is no back-pressure: retirement never stalls, and a group that the slice
cannot take is dropped and the loss is marked in the trace.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a group retired in this cycle
   * - ``br_valid``
     - 2
     - branch slot holds a retired branch, slot 0 first in program order
   * - ``br_taken``
     - 2
     - the branch in the slot was taken
   * - ``br_indirect``
     - 2
     - the branch in the slot is indirect, and ``target`` is its destination
   * - ``excp``
     - 1
     - an exception was taken after the group, and ``target`` is its vector
   * - ``target``
     - 48
     - indirect branch target or exception vector
   * - ``pc``
     - 48
     - address of the first instruction of the group
   * - ``ctx``
     - 16
     - context ID of the group

The core guarantees the following, and the slice relies on it.

- A group holds at most one address event: one taken indirect branch or one
  exception, never both.
- An indirect branch is always taken and sits in the last valid slot.
- Slot 1 is valid only when slot 0 is valid.
- Signals other than ``valid`` are ignored when ``valid`` is low, and
  ``br_taken`` and ``br_indirect`` are ignored for a slot whose ``br_valid``
  is low.

Every valid branch slot that is not indirect gives one atom: E (taken) or N
(not taken). Direct unconditional branches are always E. An indirect branch
gives an address packet and no atom. An exception gives an exception address
packet after the group's atoms.

Packets
-------

Each packet starts with a header byte. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes
     - Fields after the header
   * - ``0x00``
     - pad
     - 1
     - none
   * - ``0x01``
     - overflow
     - 1
     - none
   * - ``0x02``
     - trigger
     - 1
     - none
   * - ``0x03``
     - timestamp
     - 9
     - 64-bit cluster timestamp
   * - ``0x04``
     - sync
     - 9
     - 48-bit address, 16-bit context ID
   * - ``0x10 + n``, n = 1 to 6
     - branch address
     - 1 + n
     - the n low-order bytes of the indirect branch target
   * - ``0x18 + n``, n = 1 to 6
     - exception address
     - 1 + n
     - the n low-order bytes of the exception vector
   * - ``0x80 + 16 (c - 1) + a``, c = 1 to 4
     - atom
     - 1
     - none: c atoms in bits 3:0 of ``a``, the oldest in bit 0, 1 for E, and
       the other bits of ``a`` are 0

Every other header value is reserved. The encoder never emits pad. A decoder
skips a pad byte, so that a later version may use it as filler.

Address compression
~~~~~~~~~~~~~~~~~~~

Each slice keeps a reference address, the last full address that the decoder
can rebuild. An address packet carries the low-order ``n`` bytes of the new
address, where ``n`` is one more than the index of the highest byte that
differs from the reference, and at least 1. The decoder replaces the low
``n`` bytes of its reference with the packet's bytes, and the result is both
the event's address and the new reference.

A sync packet sets the reference to the group's ``pc``. An address packet in
the same group is therefore compressed against ``pc``. After an exception or
branch address packet, the reference is that address.

Example: reference ``0x0000_4100_3010``, target ``0x0000_4100_3048``. Only
byte 0 differs, so the packet is ``0x11 0x48``.

Atom packing
~~~~~~~~~~~~

The atoms of a group that has no address event are held for one cycle, so
that they can share a packet with the next cycle's atoms. Held atoms and the
current group's atoms form one packet when no overflow, sync or timestamp
packet is emitted in the current cycle. Otherwise the held atoms go out as a
packet of their own, first in the cycle. Held atoms never wait more than one
cycle, so every atom packet is emitted at most one cycle after its first
atom, and one packet holds at most four atoms.

A group with an address event emits its atoms in its own cycle, ahead of the
address packet.

Sync and timestamp
~~~~~~~~~~~~~~~~~~

A sync is due on the first admitted group after trace is enabled, after a
loss, after a core reset, and after ``SYNC_PERIOD`` admitted groups since
the last sync, counting the sync group. A new ``SYNC_PERIOD`` takes effect
from the next sync. The sync goes out with the first admitted group while it is
due, and carries that group's ``pc`` and ``ctx``. The timestamp packet goes
out in the next ``clk_core`` cycle, whether or not that cycle has a group,
and carries ``sb_timestamp`` as sampled by ``te_regs`` at most 3 ``clk_half``
cycles before it is emitted. A sync and a timestamp never share a cycle.

Order within a cycle
~~~~~~~~~~~~~~~~~~~~

A slice emits at most one cycle's worth of packets per ``clk_core`` cycle,
in this order:

1. held atoms, when they are not merged
2. overflow
3. sync or timestamp
4. atom packet of the group (with held atoms merged in)
5. branch or exception address packet
6. trigger

The worst cycle is held atoms (1), overflow (1), sync (9), atoms (1),
address against ``pc`` (7) and trigger (1), which is 20 bytes. The assembler
takes 24 candidate bytes per cycle, whatever the record width.

Trigger
~~~~~~~

Each ``clk_half`` cycle in which ``sb_trigger`` is high requests a trigger
packet in the stream of every core while trace is enabled. A slice holds one
request. A request that arrives while one is held merges with it. The
trigger packet goes out in the first admitted cycle of the slice, so a
trigger during overflow follows the overflow and sync of the first admitted
group.

Records
-------

A record is one FIFO word of ``ASM_BYTES`` bytes. Byte 0 is the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:6
     - source ID, the core number 0 to 3
   * - 5
     - overflow: payload starts on a packet boundary after a loss
   * - 4:0
     - payload byte count, 1 to ``ASM_BYTES`` - 1

Bytes 1 to count hold payload. Bytes after the count hold stale data and are
ignored. The decoder concatenates the payload of one source in record order
and parses packets from it. Packets may straddle records of the same core.
When the decoder sees the overflow flag it drops any partial packet that it
holds for that source and starts parsing at the record's first payload byte.

Open records
~~~~~~~~~~~~

The slice writes each cycle's bytes into its open record through the macro's
write mask, and rewrites the header with the new count in the same write.
The record becomes visible to the reader, and the write pointer advances,
only when it is published:

- when it is full,
- at the end of the cycle ``CLOSE_CYCLES - 1`` after its first byte was
  written, with the ``CLOSE_CYCLES`` in force when that byte was written,
- on a flush request, or when trace is disabled,
- before the first record after a loss, which must start on a packet
  boundary with the overflow flag set.

A group whose bytes do not fit in the open record places what fits, and the
rest spills into the skid buffer, which drains first on the next cycle.
Without a spill, a group's bytes are written into the macro at most 8
``clk_core`` cycles after the rising edge that registers the retire bus.

Admission and loss
~~~~~~~~~~~~~~~~~~

A slice decides in stage 2 whether it admits the cycle's group, before the
reference address or the atom state is updated. A group that is not admitted
is dropped whole and changes no state except the loss flag. A cycle with no
group and a held trigger request is decided the same way. If it is not
admitted, the request stays held and no loss is marked.

A cycle is admitted only if, with the worst-case length of every packet that
it may emit, together with everything already admitted and not yet written,

- the whole free records of the FIFO, not counting the open record, can hold
  it, with the timestamp packet that follows a sync and one early close of
  the open record allowed for, and
- the skid buffer cannot overflow, whatever the open record's fill.

The slice applies these rules as follows.

- The free record count is registered one cycle ahead, with one record of
  margin. Each cycle that may still publish a record counts one record of
  its own, so a ``CLOSE_CYCLES`` of 1 stays safe. A cycle with a group needs
  3 free records, and a cycle with only a trigger needs 1.
- The skid buffer holds ``40 - ASM_BYTES`` bytes (28, 24 or 20). Its bound
  uses the exact sizes of the cycles already in flight and the worst case of
  the flags of the current one.
- After a loss the slice admits again only once a quarter of the FIFO is
  free. Without this, overflow, sync and timestamp packets take most of the
  bandwidth under overload.
- Held atoms go out in the next cycle even when that cycle's group is
  dropped. A trigger alone waits while a loss is pending, and a held trigger
  is cleared when trace is disabled.
- ``LOSTn`` counts every group that arrives with trace enabled and is not
  admitted, including groups while the timestamp is not yet valid. Groups
  that arrive during a domain reset are ignored and not counted. Software
  takes the count by a write-back (see Loss counts).

After a drop the slice drops groups until one is admitted. That group emits
overflow and sync in a new record with the overflow flag set, and the
timestamp follows in the next cycle. The reference address therefore only
ever follows admitted groups.

The following are losses too, and are marked the same way: a reset of any of
the three clock domains, and a reset of the FIFO on either side (see
Resets).

Loss counts
-----------

Each slice counts its dropped groups in ``lost_count`` (``clk_core``), which
``LOSTn`` reads. Software reads ``LOSTn`` and writes back the value that it
read, and the write subtracts that value, with each byte whose strobe is low
taken as 0. In the ``clk_core`` cycle in which the subtraction lands, the
count register loads::

    min(max(count - value, 0) + dropped, 0xFFFF_FFFF)

where ``dropped`` is the slice's drop in that cycle, and the saturation flag
is set exactly when the loaded count is ``0xFFFF_FFFF``. A read accepted
after the write returns the new count. The subtraction lands whatever reset
another domain is in, and only a ``clk_core`` reset, which zeroes the count,
or a ``clk_half`` reset, which zeroes the value, changes the outcome. The
interface gives the examples and the requests that meet on these registers.

Write side
~~~~~~~~~~

``te_regs`` holds one value for the four slices:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock, reset
     - Function
   * - ``lost_subtrahend``
     - 32
     - ``clk_half``, ``rst_half`` to 0
     - the value of the last write to any ``LOSTn``
   * - ``lost_read_hold``
     - 1
     - ``clk_half``, ``rst_half`` to 0
     - high in the cycle after a ``LOSTn`` write fires
   * - ``lost_clear_toggle``
     - 4
     - ``clk_half``, ``rst_half`` to 0
     - bit ``n`` changes on each write to ``LOSTn``, as in revision 1

``lost_subtrahend`` is loaded in the fire cycle of a write to any ``LOSTn``,
from ``axi_wdata`` with each byte masked by its ``axi_wstrb`` bit. It is
taken from the bus, not from the write channel's registered copy, because
that copy holds bits 15:0 only. AXI keeps data and strobes stable until the
write is accepted, so they are stable in the fire cycle. The load enable is
``write_ready`` with the registered address, which marks the fire cycle
because AXI holds both valids high up to the ready cycle. The valids, which
arrive 1 ns into the cycle, so stay off the enable, and the hold delay that
the scan shift needs on ``axi_wdata`` does not lengthen the enable's path
(run 50 missed setup there by 337 ps when the enable used the valids).

``read_ready`` is not set in the fire cycle of a ``LOSTn`` write, nor in the
next cycle, while ``lost_read_hold`` is high. ``axi_arready`` is therefore
low in the two ``clk_half`` cycles after the fire, and the first read that
can be accepted samples the count 6 ns after the edge that loaded the value,
when all four slices have subtracted it. A read accepted in the fire cycle
itself returns the count before the subtraction.

Slice side
~~~~~~~~~~

Each slice samples its bit of ``lost_clear_toggle`` on its gated
``clk_core`` through two copies without reset, as for the other toggles.
The first edge that takes in a change, the sampling edge, comes 1
``clk_core`` cycle after the ``clk_half`` edge that made it, or 2 when the
slice's clock gate was closed and the change itself opens it. The request is
high in the next cycle, and the count is loaded at the end of it, 2 or 3
cycles after the change.

The request is no longer masked while another domain is in reset. A
``clk_core`` reset still wins and zeroes the count and the flag. A toggle
change that a ``clk_half`` reset causes subtracts the value that the same
reset set to 0, so the count moves then only as in any other cycle.

The subtraction is taken one cycle ahead. At the sampling edge each slice
loads two registers of its own, without reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded with
   * - ``lost_base``
     - 33
     - the count less ``lost_subtrahend``, with bit 32 set when the value is
       larger, from the count before that edge (0 in a ``clk_core`` reset)
   * - ``lost_counted``
     - 1
     - whether a drop stepped the count up at that same edge

In the request cycle the count less the value is therefore ``lost_base +
lost_counted``. The drop is decided late in stage 2, so the slice forms
``lost_base``, ``lost_base + 1`` and ``lost_base + 2`` side by side from the
registers, and ``lost_counted`` and the drop only select between them. The
full flag of each of the three sums is formed from ``lost_base`` as well,
since a sum that is not negative reaches ``0xFFFF_FFFF`` only from the top
three values of ``lost_base``. The difference and the two increments are
prefix trees, because the adder that synthesis takes from the library is a
ripple of full adders. The levels of the difference's tree carry a keep
attribute, because synthesis otherwise folds them back into a ripple, and
that tree alone spans the long path from ``te_regs``. The increments stay
inside the slice and are left to synthesis. Keeping their levels as well
added 740 cells and left the router 1,330 violations (run 50).

.. list-table::
   :header-rows: 1

   * - Case
     - Count loaded
     - Saturation flag
   * - ``lost_base + lost_counted`` negative
     - ``dropped`` (0 or 1)
     - 0
   * - otherwise, ``lost_base + lost_counted + dropped`` above
       ``0xFFFF_FFFF``
     - ``0xFFFF_FFFF``
     - 1
   * - otherwise
     - ``lost_base + lost_counted + dropped``
     - 1 when that is ``0xFFFF_FFFF``

A cycle without a request adds a drop unless the flag is set, as in
revision 1, through the same ``lost_count + 1``.

The patched RTL adds 169 scan flops, 33 in ``te_regs`` and 34 in each
slice.

One value for four slices
~~~~~~~~~~~~~~~~~~~~~~~~~

``lost_subtrahend`` stays stable while any slice can still use it. Two write
fires are at least 3 ``clk_half`` cycles (6 ns) apart, because
``write_ready`` is set only while ``write_valid_q`` is low, and
``write_valid_q`` stays high from the fire to the edge after
``axi_bready``. A slice takes the value at its sampling edge, at most 2 ns
after the edge that loaded it, so the value holds for at least 4 ns after
the last slice has taken it.

The assertion ``LostSubtrahendStable`` in ``te_regs`` requires that
``lost_subtrahend`` holds for the two ``clk_half`` cycles after each load,
which covers the latest sampling edge of any slice. It runs in every bench
run and is disabled only while ``rst_half`` is asserted, when the value is
zeroed. A copy of the RTL that loads the value in every cycle fails it in
``+test=axi``.

The timing of the path from ``lost_subtrahend`` to the slices is given
under Timing budgets.

Revision 1
~~~~~~~~~~

In revision 1 a request cleared the count and the flag to 0, whatever the
data. The slice masked the request while any domain was in reset, and since
the toggle copies have no reset, a request masked that way was used up and
the clear was lost. A drop in the clear cycle was not counted. ``te_regs``
had neither ``lost_subtrahend`` nor the read hold and read only
``axi_wdata[15:0]`` and ``axi_wstrb[1:0]``, and ``ID`` read
``0x5445_01nn``.

Sizing parameter
----------------

``ASM_BYTES`` is the record width in bytes: 12, 16 or 20. It is a multiple
of four, so a record is a whole number of 32-bit lane words.

.. list-table::
   :header-rows: 1

   * - ``ASM_BYTES``
     - Macros per core
     - Records per FIFO
     - Payload bytes per record
   * - 12
     - 2 wide, 2 deep
     - 256
     - 11
   * - 16
     - 2 wide, 2 deep
     - 256
     - 15
   * - 20
     - 4 wide, 1 deep
     - 128
     - 19

At 12 bytes the upper 4 bytes of each 2-wide word are never written. At
20 bytes each macro holds 5 bytes of every record (bytes 0 to 4, 5 to 9, 10
to 14 and 15 to 19), and its upper 3 bytes are never written.

The block was synthesized at each width with the same settings. The counts
are in the run records. Every width gives about 26,000 to 27,000 cells,
because the crossbar and skid buffer are a small part of the slice and the
record width moves them little. 16 bytes comes nearest to the planned 48,000
instances, so ``ASM_BYTES`` is 16. The block is about 45% below the
estimate at that width. It is not padded.

Memories
--------

Each core has four ``fakeregfile_128x64`` macros (128 words of 64 bits, one
write port with a bit mask on ``wclk``, one read port on ``rclk``) behind
``te_sram_2clk``. The write port runs on gated ``clk_core`` and the read port
on gated ``clk_half``. Each macro has its own write and read clock gate,
enabled only on an access to that macro, because the macro's view charges
1.345 pJ for every clock edge, which on a free-running 1 GHz ``wclk`` is more
than the 2.0 mW per macro that the power grid budget assumes.

Each macro input needs 50 ps of hold, so every macro input comes from a
falling-edge register in the macro's pin channel. This leaves half a period
of setup and avoids hold buffers on the 144 input pins of each macro. The
macro's read data is registered on the next rising ``clk_half`` edge.

Only typical Liberty exists for the macro, so every timing figure on a macro
path is an estimate with a 10% derate.

Export
------

The funnel takes one record at a time from the FIFOs round-robin, skipping
empty ones, and hands it to the export. The export sends lane words on
``clk_quarter``. Record byte ``k`` of a beat travels on lane ``k / 4`` (integer
division), bits ``8 (k mod 4) + 7`` to ``8 (k mod 4)``. At 16 bytes one
record fills one beat. At 12 and 20 bytes records are packed densely by
lane word, so a record may start in any lane and continue in the next beat.
A reset can cut a record in flight, and the rest of it is not sent. The lanes
then idle, and the next record starts in lane 0. Otherwise a record continues
in the next beat, and a beat of fewer than four words ends on a record
boundary.
``phy_valid[j]`` is high when lane ``j`` carries a word of a record. A beat
is filled from lane 0 in word order, so ``phy_valid`` is a contiguous mask.
With all four FIFOs backlogged every lane carries a record word on every
beat, which is 16 bytes per 4 ns, or 4.0 GB/s.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - 30 / 8 ps
   * - ``clk_half``
     - divider in ``te_clocks``
     - 2.0 ns
     - 60 / 8 ps
   * - ``clk_quarter``
     - divider in ``te_clocks``
     - 4.0 ns
     - 120 / 8 ps
   * - ``clk_half_out``
     - forwarded to port ``clk_half_out``
     - 2.0 ns
     - 60 / 8 ps
   * - ``clk_quarter_out``
     - forwarded to port ``clk_quarter_out``
     - 4.0 ns
     - 120 / 8 ps
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10 ns
     - 30 / 8 ps

One two-bit counter on ``clk_core`` makes both divided clocks. ``clk_half``
is the inverse of bit 0 and ``clk_quarter`` is bit 1, so both rise on the
counter's step from 01 to 10, and every rising edge of ``clk_quarter`` falls
on a rising edge of ``clk_half``. Bit 0 itself would put ``clk_quarter``'s
rising edge on a falling edge of ``clk_half``, with half the time that the
constraints assume. After ``rst_n`` the counter counts 00, 01, 10, 11, so:

.. list-table::
   :header-rows: 1

   * - Counter
     - clk_half
     - clk_quarter
   * - 00
     - 1
     - 0
   * - 01
     - 0
     - 0
   * - 10
     - 1
     - 1
   * - 11
     - 0
     - 1

The counter is held at 00 only while ``rst_n`` is asserted. Clock gates after
the divider stop the divided trees, so the phase holds through every gate-off
and restart. ``clk_half_out`` and ``clk_quarter_out`` are never gated.

Crossings between the three clocks are timed at their real ratio, with no
false path and no synchronizer, since the clocks share one root.

The funnel hands records to the export only in the ``clk_half`` cycle that
ends on a rising ``clk_quarter`` edge (``half_phase``). That phase comes from
a ``clk_quarter`` register that toggles on every edge, compared on each
``clk_half`` edge with its value one edge before. No data path leaves a
divider register for another clock.

Root clock gates
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Open while
   * - slice (x4)
     - clk_core
     - trace enabled, or the slice still has bytes to write
   * - FIFO write (x4)
     - clk_core
     - the slice writes a record or the pointers move
   * - FIFO read (x4)
     - clk_half
     - the FIFO is not empty or the funnel reads it
   * - funnel
     - clk_half
     - any FIFO is not empty or a record is in flight
   * - export
     - clk_quarter
     - a record is in flight or ``phy_valid`` is not yet registered low
   * - macro write and read (x16 each)
     - clk_core, clk_half
     - an access to that macro

Every gate is forced open while any domain reset is asserted, so synchronous
resets see clock edges, and in shift mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
   * - ``rst_n``
     - the divider only
   * - ``rst_core_n``
     - every ``clk_core`` register except the divider
   * - ``rst_half_n``
     - every ``clk_half`` register, including the configuration registers
   * - ``rst_quarter_n``
     - every ``clk_quarter`` register

Each domain reset passes through a two-flop synchronizer on its own clock and
acts synchronously, so every flop is a scan flop. ASAP7 has no scan flop with
an asynchronous reset. ``rst_n`` is asserted only together with the three
domain resets. The divided clocks stand still while ``rst_n`` is asserted, so
at power-on ``rst_n`` is released first and the domain resets are held for at
least 8 ``clk_core`` cycles after it.

A domain reset pin is seen when it is low across a rising edge of its
domain's clock, and every pulse that is seen is a whole reset of the domain.
A shorter pulse may be missed. A domain reset is seen inside the block two
edges of the domain's clock after the pin is asserted, and released two
edges after the pin is released. The slices, FIFOs, funnel and export are
reset by ``rst_any``, which follows every domain reset and holds a
``clk_core`` reset for three more ``clk_core`` cycles and a ``clk_half``
reset for one more ``clk_half`` cycle, so that a pulse in any phase reaches
the registers of the slower clocks.

While a domain is in reset, its ports accept nothing: ``axi_awready``,
``axi_wready`` and ``axi_arready`` stay low, ``phy_valid`` stays low and
retire groups are ignored. The AXI readies and valids are low from the cycle
after the second ``clk_half`` edge, counted from the first that sees
``rst_half_n`` low, and ``phy_valid`` from the beat launched at the third
``clk_quarter`` edge, counted from the first that sees ``rst_quarter_n`` low.
Beats of the earlier trace may still leave for up to 12 ``clk_core`` cycles
after a domain reset pin is asserted, or after ``rst_n`` is released in a
full reset. A write to ``LOSTn`` lands in the slice whatever reset another
domain is in (see Loss counts).

A reset of any one domain is a loss for every core:

- every FIFO is emptied, on both sides, and the funnel and export drop what
  they hold,
- every slice drops its open record, skid buffer and held packets, and
  drops groups until ``rst_any`` has fallen and the timestamp is valid again,
- then it restarts with overflow, sync and timestamp in a new record with the
  overflow flag set.

With ``TRACE_EN`` still set and the timestamp valid, capture restarts with
the group registered at the second ``clk_core`` edge at which ``rst_any`` is
low. After a ``clk_core`` reset alone that is the sixth ``clk_core`` edge
after the first that sees ``rst_core_n`` high.

A ``clk_half`` reset also clears ``CTRL.TRACE_EN``, so tracing restarts only
when software enables it again. The overflow is still marked then.

Trace enable and disable
------------------------

Setting ``CTRL.TRACE_EN`` starts capture: the first admitted group of each
core carries a sync. Clearing it stops capture at a group boundary. Held
atoms are emitted, and every open record is published. The FIFO read,
funnel and export keep running until every FIFO is empty and ``phy_valid``
has been registered low, so that no beat is held on the lanes or sent twice.
Only then do their clock gates close. ``STATUS.IDLE`` is high from then on.

Capture starts and stops at the second ``clk_core`` edge after the
``clk_half`` edge that accepts the ``CTRL`` write, on every core, whether its
slice clock was running or gated. The group registered at that edge is the
first traced after a set and the first not traced after a clear. Capture
takes ``TRACE_EN`` through a ``clk_core`` register in the clock unit
(``trace_en_core``), which the slice clock request includes.

Flush
-----

A ``clk_half`` cycle with ``sb_flush`` high requests a flush. Every slice
publishes its open record, and ``sb_flush_done`` is high for one ``clk_half``
cycle once every record that was published before the request, or by it, has
left on the lanes. A flush request while one is in progress merges with it.

The slices publish within 6 to 8 ``clk_core`` cycles of the request (up to
11 while skid bytes drain). The funnel takes its snapshot of every FIFO's
published count 9 ``clk_half`` edges after the request (10 when its clock
gate was closed), and gives ``sb_flush_done`` 2 beats after the last record
of the snapshot has been taken. Once those records have left,
``sb_flush_done`` also waits while ``STATUS.DRAINING`` is high. With no
record to send and no drain in progress, ``sb_flush_done`` comes at most 20
``clk_half`` cycles after the request. Requests that keep arriving
postpone ``sb_flush_done``. It is given only in answer to a request, and a
``clk_half`` reset of any length, after any number of flushes, gives none.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every flop on ``scan_clk`` through the root muxes, divider bypassed,
       every clock gate forced on

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. They are
stitched after placement, each over one column of the core:

- Falling-edge flops lead and rising-edge flops follow, so that shift never
  passes from a rising-edge flop into a falling-edge one.
- Within each edge the flops of one clock stay together. Every hop from one
  clock tree into another needs hold cells in both modes, and a chain now
  makes a few such hops instead of one at every domain boundary it meets.
  The later trees come first (``clk_quarter``, ``clk_half``, then
  ``clk_core``), so that each of those hops goes from a later tree into an
  earlier one, where hold is met.
- The groups are walked north and south in turn from ``scan_in``, row by
  row, and a last group that would end in the north goes up its west half
  and down its east half towards ``scan_out``.
- A chain ends on a rising-edge register with a reset and no enable, so that
  ``scan_out`` is known once the block is out of reset. A register with an
  enable can load an unwritten FIFO word after reset.

Scan data pins are timed for hold in ``func`` as well as in ``shift``. The
timer does not make the check on ``SI`` depend on ``scan_en``, and a hop
between two flops is the same wire between the same two leaves of the same
tree in both modes. We did not add a false path for them, so the hop is
repaired once, to the block's own hold margin, and both modes see it.

Floorplan
---------

The outline is sized from the synthesized netlist of release 1.3, the
frozen netlist, not from the plan's estimate, by ``flow/floorplan.py``. The
figures below are from the routed databases of runs 09 to 11, which share
the synthesis and the floorplan. Revision 4 keeps this outline and its
floorplan: ``OUTLINE_CELL_AREA`` gives the frozen netlist's 4,597 um2 to the
sizing, and revision 4's own 30,444 cells (4,963 um2 after the scan swap)
start at 55.0% of the same core (run 62).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after the scan swap
     - 4,597 um2 (27,160 cells, 7,632 scan flops)
   * - macros
     - 16 x 8.36 x 33.6 um = 4,494 um2
   * - taps (estimate)
     - 192 um2
   * - core at 53%
     - (4,597 + 4,494 + 192) / 0.53 = 17,514 um2
   * - die
     - 102.06 x 183.60 um, height to width 1.799, margin 2.16 um
   * - core
     - 97.74 x 179.28 um, 664 rows

The long edges face west and east. From north to south the core holds four
bands of 44.82 um, one per core in the west pin order, core 0 northmost.

- In each band the slice logic fills the west 32.4 um, with the capture
  registers against the pins.
- The band's four macros form one row east of the slice logic, in R0, so
  their pins (all on M4 on the west edge) face the assembler. A 6 um channel
  west of each macro holds only its falling-edge input registers, inverters
  and clock gates. Together the bands make a four by four macro array.
- A 5.4 um strip along the east edge holds the funnel and export. Read data
  crosses over the macros on M6.
- The divider, root muxes and root gates sit in a 5.4 um box at the die
  centre, fed from the ``clk_core`` pin at mid-height on the west edge.
  ``te_regs`` sits in a 24 x 5.4 um box at the south centre.
- The router may not enter the 100 nm strip along each macro's pin edge on M4,
  nor M5 over the pin column, because the macro's supply rails run there.

Pins
~~~~

- West: ``rt0_*`` to ``rt3_*``, each group beside its own band, with
  ``clk_core`` and ``scan_clk`` between the rt1 and rt2 groups.
- East: ``phy_*`` and ``clk_quarter_out``, centred.
- South: each ``scan_in``/``scan_out`` pair below its chain's column, and the
  AXI, sideband, reset, ``scan_mode``, ``scan_en`` and ``clk_half_out`` pins
  in the middle.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The supply runs on M1 and M2 rails, straps on M5
(5.4 um pitch) and M6 (10.8 um), and upper straps on M7, M8 and M9, whose M9
straps are the block's supply pins. The M6 straps are at half the platform's
density to leave M6 free for the read data that crosses the macros. The
macros' M4 rails are joined by M5 straps at 2.16 um pitch in a macro grid,
which meet the core's M6 straps.

The upper straps are placed from the macro columns, which stand 14.688 um
apart (centres at 44.788, 59.476, 74.164 and 88.852 um):

- M7 has a VSS and VDD pair (0.544 um wide, one width apart) centred on every
  macro column and midway between columns, 7.344 um apart.
- M9 has a pair (1.6 um wide) centred on every macro column, 14.688 um
  apart, and M8 a pair every 10.8 um, which crosses each macro band three
  times.

With a strap pair over every macro, a macro's current climbs from its M5
straps through M6 to the M7 pair above it. In run 10's grid (M7 and M9 at a
21.6 um pitch) the second macro of each band had no M7 strap over it, and
its current ran 7 um along M6 first. Read by layer, M6 and M7 then held
1.1 and 0.9 of the 2.84 points of VDD drop (``make ir-layers``).

The static drop at the sustained workload, with 2.0 mW per macro assumed, is
0.73% on VDD (5.1 mV) and 0.68% on VSS (run 45), against the specification's 3% per
rail. This is the block's own share of a cluster's drop, which adds to the
drop of the cluster's grid up to the block's M9 pins.

Clock tree
----------

- The divider is clocked from the core mux itself, one buffer ahead of the
  ``clk_core`` tree, so the divided clocks do not carry the whole
  ``clk_core`` depth. Its two registers take the kit's strongest scan flop,
  ``SDFHx4``, whose 58.5 ps from clock to output at SS is 18 ps less than
  ``SDFHx1``'s on the same load (run 28). The divider's reset synchronizer,
  which launches onto the divider alone, is clocked from the same net, so
  that no register pair spans the ``clk_core`` tree's depth. No other data
  path leaves or enters these four registers (see Clocks for the beat
  phase). ``clk_core`` is then delayed toward the divided clocks
  by cells ahead of its tree. The delay trades the ``clk_core`` insertion
  delay against the worst crossing register pair: each step puts in the one
  of a delay cell and three buffer sizes (``CLOCK_BALANCE_CELLS``) that most
  widens the smaller of the two margins, and the balance stops when none
  widens it. Both figures are estimated after the tree, with falling-edge
  registers at their falling edge, and each is corrected by the least
  favourable shift that routing gave it in runs 10 to 23 (-11.6 ps on the
  latest ``clk_core`` register, +8.3 ps on the worst pair), so that the routed
  margins come out no smaller than the estimated ones.
- Each forwarded clock port has a BUFx12 beside its mux. The placement's own
  port buffer stands ahead of it, at the port's edge, and the tree builder
  takes that buffer's input as a sink of the divided tree: ``clk_half_out``
  leaves a ``te_regs`` leaf at the south edge, runs to the BUFx12 at the die
  centre and back to its pin, and ``clk_quarter_out`` does the same from a
  leaf at the centre by way of the east edge (runs 28 and 45). The forwarded edges
  therefore follow the registers that launch and capture the port data (see
  Timing budgets for ``clk_half_out``). The constraints and sign-off time the ports against these edges as built; the
  round trip costs wire and idle power, and a port buffer at the mux alone
  would put the forwarded edges ahead of the registers instead.
- The macro read clock gates are taken off the tree while it is built and
  are hung one level above the leaf of their own falling-edge input
  registers afterwards. The gate's own delay (about 63 ps at SS) takes the
  place of the leaf buffer's, so the macro's read clock pin meets the
  ``clk_half`` registers. Hung on the leaf itself, as in run 10, it followed
  them by 40 to 70 ps. The macro write clock gates stay on the tree, whose
  builder balances them, and the write clock pins arrive within the
  ``clk_core`` register spread.
- The clock unit's enable and synchronizer registers, which sit beside the
  root gates and are never gated, are built into the tree and then taken off
  it on ``clk_core`` and ``clk_half`` (rising edge only), with the 17
  buffers that fed them alone. Each clock's registers hang behind one
  ``BUFx4`` leaf on a line of three of the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``) from the root net, set to the mean arrival of the clock's
  other registers on the estimate and trimmed to it on extracted wires after
  routing. A delay cell takes about 60 ps at SS for under a third of a tree
  buffer's internal energy, and these registers' clocks run in the idle
  window. The larger delay cells pass a falling edge about 17 ps slower than
  a rising one, which is why the lines take rising-edge registers only. The
  ``clk_quarter`` unit registers stay in the tree, where they span 5 ps.
  Their enables are timed as clock-gating checks.
- After routing, the router's own evening resizes and moves tree cells and
  keeps a round only where a clock's skew narrows on extracted wires; then
  the clock gate behind each clock's latest pin is sized up while that
  narrows its skew (in run 45 slice 2's first macro write gate, ``ICGx1`` to
  ``ICGx2``), and hold is repaired again to 5 ps.
- In shift mode delay cells on the scan clock branch to the divided muxes
  (109 ps) line the three trees up as in the functional mode.

Measured from the ``clk_core`` pin at the slow corner with extracted
parasitics, over the registers and the macro clock pins of each clock's
tree, on revision 4's spare database (``make rev4-spares-clock-report``,
run 62):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Macro clock pins
     - Insertion (ps)
     - Skew (ps)
     - Insertion limit (ps)
   * - clk_core
     - 6,062
     - 16 write clocks, 300.1 to 310.6 ps
     - 292 to 312
     - 20.6
     - 350
   * - clk_half
     - 1,570
     - 16 read clocks, 361.0 to 371.1 ps
     - 334 to 371
     - 37.3
     - 420
   * - clk_quarter
     - 171
     - none
     - 334 to 339
     - 5.3
     - 420

The two divider registers and the two stages of their reset synchronizer
are clocked at 64.9 to 65.0 ps, ahead of every tree, and are the divided
clocks' source. They are not in the ``clk_core`` tree's figure: a register
within 80 ps of the ``clk_core`` leaves would put the whole ``clk_core``
depth into both divided clocks, about 230 ps over their insertion limit.
The report judges their spread (0.0 ps) and every pair that they form,
which are only pairs among themselves. Over every register pair that a data
path joins, inside one clock and across clocks, the worst skew is 59.9 ps
(``clk_half`` to ``clk_core``), against 80 ps. Scan hops are listed apart,
since they carry data only in shift mode: the seven hops into and out of
the four registers ahead of the trees span up to 242 ps there, and their
hold is timed and repaired in both modes.

Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 C with 5% derates, and hold at SS, TT and
FF.

- ``clk_core`` stages have 1000 ps less 30 ps of uncertainty, about 60 ps of
  scan flop clock-to-output and 22 ps of setup, and 5% on the path, which
  leaves about 840 ps of logic and wire. The deepest stage is the admission
  bound in stage 2 (the skid headroom adder chain, about 25 cells), not the
  crossbar. Its slack after routing is +80 ps (run 45).
- A macro input has half a period from its falling-edge register: 500 ps less
  30 ps of uncertainty, the register's clock-to-output and the macro's 50 ps
  of setup with its 10% derate. Its hold is half a period too.
- West inputs have 1000 - 450 - 30 = 520 ps to the capture registers. Their
  minimum delay of 0 ps counts from the mean clock arrival at those
  registers, and hold needs about 3 delay cells on each retire bit, at most
  4 (run 45).
- South inputs and outputs count from ``clk_half_out`` at its pin, where the
  cluster launches the inputs and samples the outputs. At SS that edge
  reaches the pin 414.4 to 480.3 ps (early and late) after the ``clk_core``
  edge, and the ``clk_half`` register clocks 331.1 to 370.4 ps (late) after
  it (run 45). An input loses the difference from its 2000 - 1000 - 60 =
  940 ps to the capture register, and an output gains it. Their minimum
  delay of 0 ps also counts from that edge.
  ``make south-ports`` lists each group's worst slack. In run 45 every
  group keeps at least +210 ps of setup at SS and +72.7 ps of hold at FF.
- East outputs launch from ``clk_quarter`` registers in the east strip and
  have 4000 - 1600 - 120 = 2280 ps to the pin, counted against the forwarded
  clock at its pin. Their slack is +2007 ps at SS, and their hold against
  the forwarded clock edge is +46.2 ps at FF (run 45).
- Crossings are timed at their real ratio: 1 ns from ``clk_core`` into the
  divided clocks and 2 ns between ``clk_half`` and ``clk_quarter``. A funnel
  to export path is timed with a 2 ns requirement because both divided clocks
  rise on the same counter step.
- A root gate's enable has about 600 ps from a leaf register.
- The path from ``lost_subtrahend`` in ``te_regs`` (south centre) to the
  ``lost_base`` registers of the four slices (west bands, up to about
  190 um away) is a ``clk_half`` to ``clk_core`` crossing, timed at 1 ns
  like the others, with no multicycle or false path. The slices take the
  value at the first ``clk_core`` edge after the ``clk_half`` edge that
  loaded it, so the path has 1 ns in the design too. The budget is 1000 ps
  less 30 ps of setup uncertainty (``clk_core`` captures), the 80 ps of
  skew allowed at a crossing pair, about 60 ps of clock-to-output and 22 ps
  of setup, which is 808 ps. With 5% on the path, about 770 ps are left at
  SS for the wire and the 32-bit subtract. The allowance is used in full on
  such paths: on the existing path from ``sync_period_q`` in ``te_regs``
  into slice 3 the launch clock arrives at 337 ps and the capture clock at
  248 ps (run 45 at SS, read again from its sign-off parasitics). The
  increment, the clamp and the drop's select follow in the next cycle, on
  ``clk_core`` paths inside the slice. In run 53 the crossing keeps
  +100.7 ps of setup at SS and the slice's path +83.0 ps (``make
  eco-write-back-path``).
- Hold is repaired to 10 ps on the paths inside the block and to 20 ps on
  the paths from and to the ports. The 10 ps cover the gap between the
  flow's estimates and the sign-off extraction (run 09 kept +5.9 ps at FF).
  A cluster's clock tree and wires move only the port paths. With
  ``clk_core`` brought in by a weaker driver and behind a 300 ps cluster
  tree with a 5% spread, the worst internal hold at FF stays where it was,
  and the inputs lose 31 ps (``make cluster-hold``, runs 10 and 11).
  After routing, the evening of the routed tree moves leaf clocks, and hold
  is repaired once more on extracted wires, to 5 ps on every path: the full
  margins there put hold cells on the retire port paths, which switch in the
  idle window (run 40). Run 45 keeps +4.8 ps at FF inside the block and
  +11.7 ps on the retire inputs.

The only timing exceptions are on the asynchronous reset pins and the scan
pins in functional mode, each with its reason in the constraints.

Revision 2 build
----------------

Revision 2 is built as a functional ECO on the routed database of release
1.3 (run 45). The RTL of release 1.3 stays as it is, so make still rebuilds
that database. Every RTL, model and testbench change of revision 2 is a
patch that make applies to a copy of the tree in the build folder.

A scripted stage then works on run 45's database:

- the patched RTL is synthesized with the same synthesis script,
- the fan-in cones of the changed and new registers are copied into the
  database, matched by register name, since gate and net names differ
  between the two netlists,
- gates left without a load are removed,
- only the new cells are placed, with all existing cells fixed,
- each new flop hangs on an existing leaf buffer of its clock near it,
- the new flops are stitched into the chains in rounds of one flop per
  chain, each between rising-edge flops of its own clock, so that the 16
  chains stay within one flop of each other and keep their order rules
  (the 33 ``clk_half`` flops of ``te_regs`` come to about two per chain),
- the signal nets are routed again, all of them, with every cell where the
  placement left it, after a repair of setup and hold on the global routes,
- setup and hold are repaired on the routed database in both modes, and the
  nets whose pins changed are routed again,
- the block is filled and the GDS is written.

The signal nets are all routed again because routing only the nets that the
edit touched did not converge: the new cells sit under the base's wires, and
the router stood at 2,200 violations after 20 rounds (run 48). The frozen
table keeps cells, places, pins and the clock tree's cells and sinks, and
no routing layer, so the clock nets are routed again too. The clock report
of the ECO database shows what that did to skew and insertion delay.

Repair prefers buffers and swaps of the same footprint. An existing cell is
moved or resized only where the stage writes it under ``except`` in the
frozen table of the revision 2 sign-off configuration, with its reason. That
table holds release 1.3's ports, pins, pin order, outline, placement and
clock tree. The revision 2 configuration has the same limits as release 1.3.
The hand-off views of revision 2 are built from the ECO database.

Release 2.1 spare cells
-----------------------

Release 2.1 adds spare cells to revision 2's routed database (run 53) so
that a later logic change can be made in metal alone. It changes nothing
else: the function, the RTL patch, the ports, pins, cells, places and every
base wire are revision 2's.

A group holds 13 LVT spares and one tie cell. We chose the kinds from the
counts of placed cells in revision 2 and of the cells that revision 2's ECO
added, which stand for the cones that a metal change would copy:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - In the design
     - In revision 2's cones
     - Reason
   * - ``SDFHx1``
     - 2
     - 6,223
     - 104
     - the design's own scan flop, for a new register
   * - ``INVx1``
     - 2
     - 7,141
     - 648
     - the most used cell in both
   * - ``AO32x1``
     - 1
     - 5,195
     - 296
     - the most used gate, and it can serve as a two- or three-input AND,
       an OR or a multiplexer
   * - ``AND2x2``
     - 1
     - 1,609
     - 562
     - second in the cones
   * - ``AO21x1``
     - 1
     - 1,145
     - 533
     - third in the cones
   * - ``OR2x2``
     - 1
     - 742
     - 359
     - fourth in the cones
   * - ``OAI22x1``
     - 1
     - 724
     - 21
     - the most used inverting complex gate
   * - ``XOR2x2``
     - 1
     - 217
     - 127
     - counters and compares, which no other kind builds cheaply
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 245, 446
     - 48, 115
     - universal gates for any function that the others miss
   * - ``BUFx4``
     - 1
     - 456
     - 35
     - a strong buffer for a long new wire
   * - ``TIELOx1``
     - 1
     - 69
     - 0
     - ties the group's inputs low

``AOI22x1`` is rare in this design (9 placed, 2 of them in the cones), so the
group has ``AO32x1`` and the two-input gates in its place. The group is
6.4 um of row, and the stage places it within four rows and 4 um of its aim
point.

The plan asks for 1.5% of the 36,966 placed base cells, which is 43 groups,
559 spares and 43 tie cells. Every base standard cell must lie within 20 um,
in a straight line between cell centres, of every cell of at least one
complete group. The planner first gives ``te_regs``, the clock unit and the
funnel and export strip a group each, inside their floorplan regions. It
then covers the remaining base cells, aiming each group at cells within
17 um of its aim point (3 um are left for the group's own spread), and adds
groups where the logic per group is densest. No two aim points lie within
8 um of each other (x plus y). The groups therefore follow the logic: 20 in
the slice areas of the four bands, 12 in the macro channels, where the
macros' write registers sit, 6 along the east edge, one each in ``te_regs``
and the clock unit, and three in the free strips between them. A spare in a
channel joins the channel's fence.

A spare takes only free sites, that is fill, and never a site in a macro
pin keep-out or halo, under base M1 metal or within 60 nm of it. Each M2
track over a pin that the tie net reaches, and over the scan flop's own M2
pins, must be free of base metal from 72 nm west of the shape to 72 nm east
of it. The router chooses its own via landing on a pin, so every landing
must be free, or the new wire shorts to a base wire that cannot move.

Every input of a group, the flops' ``D``, ``SI``, ``SE`` and ``CLK``
included, is tied low through the group's tie cell, which thus drives 33
inputs. The kit's Liberty gives the tie cell no fanout or capacitance
limit, and the net carries no switching. Outputs are left open. No spare is
on a clock tree or a scan chain, so the chains, the shift simulation, skew,
insertion delay and the clock part of the idle power stay as in revision 2.
Spare leakage is counted in both power figures.

The stage edits revision 2's DEF as text and changes no base line. Fill
cells come out where a spare goes, and fill goes back on the sites left
over. The tie nets are then routed on M2 to M4 in a session in which every
other net is held as fixed special wiring, cut to 4 um around each group,
and the tie wiring must stay inside those windows. The router otherwise
moves neighbouring wires and clock trunks, as revision 2 showed. The tie
nets' wiring is spliced into the edited DEF, and the final database is read
back from it. Two checks of the stage then hold the final DEF to revision
2's: every base cell other than the removed fill, every pin, the supply
wiring and every base net's wiring must be the same text, and the router's
design rule markers must be the base's own.

Release 3.0 metal change
------------------------

Release 3.0 is revision 3 made on release 2.1's routed database (run 56) in
metal and via layers only. Revision 3 answers a write to ``STATUS`` or
``ID`` with ``SLVERR`` and reads ``ID`` as version 3 (see the interface's
register map). No cell is added, removed, moved or resized, fill included,
so a part on masks needs new masks for the changed metal and via layers
only. The RTL patch of revision 3 lies in ``eco/rev3/`` and is applied to a
copy of revision 2's patched tree in ``build/rev3``, so revision 2's tree
and the databases of runs 53 and 56 are rebuilt exactly as before. The
revision 3 netlist is synthesized by the same script and is the reference
of the equivalence check.

In the RTL the new terms stand ahead of the enables. A write index of 1 or
8 is ORed into the value that ``write_fire`` loads into the ``SLVERR`` bit
of ``write_resp_q``, and the ``ID`` select into ``read_value[8]`` ahead of
the read capture. Neither term may reach a flop's ``D`` directly, because
``write_index`` and ``read_index`` reload from the bus in every cycle that
the ready is low, and a response waiting for its ready must not change.

Plan
~~~~

``flow/rev3_plan.py`` maps the change onto release 2.1's netlist. It reads
the DEF, the LEF and the Liberty functions of the cells, and finds every
net that it reuses by its logic function over the index registers, never
by its name:

- the loaded value: in the fan-in of ``write_resp_q[1]``'s ``D``, the net
  that equals "index above 8" over the ten bits of ``write_index``
  (``_10154_``, the input ``A3`` of the enable multiplexer ``_29730_``),
- the index literals that the new term needs: bit 0 and bit 3 true, bits 1
  and 2 inverted,
- the ``ID`` select of the read decode (``_10292_``, the net that already
  sets read data bit 9),
- the ``SYNC_PERIOD`` term of the bit-8 read multiplexer, a product of the
  ``SYNC_PERIOD`` select and ``sync_period_q[8]`` in one cell.

The write term is 1 for index 1, for index 8 and for indices that are
already outside the map, so it needs no upper-bit decode:
``slverr = out_of_map | (index[3] | !index[2] & !index[1] & index[0])``. An
``AO32`` computes the bracket, with both ``B`` inputs on ``index[3]``, and an
``OR2`` adds it to the loaded value, whose old pin on ``_29730_`` now takes
the ``OR2``'s output.

The bit-8 read multiplexer has no branch that carries only ``clk_half``
signals in an OR: its two top branches both hold ``lost_count[n][8]``, the
``clk_core`` registers that are captured 1 ns later, and no cell can be
resized to win back delay on those paths. The plan therefore puts the ``ID``
select into both inputs of the ``SYNC_PERIOD`` term, which carries only
``clk_half`` signals: ``(select_2 | select_8) & (bit_8 | select_8)`` is
``select_2 & bit_8 | select_8``, since the two selects never meet. An
``AO21`` with both ``A`` inputs on the ``ID`` select and an ``OR2`` make the
two ORs. The ``lost_count`` paths keep every cell and wire.

Each gate takes the nearest spare of a kind that can make its function,
counted from the cell that it feeds and from its inputs' drivers, and only
if the spare's output and every input that it needs pass the pin-access
test that placed the spares. That test runs against run 56's wiring
without the nets that the change routes again. The wiring of the spare's
own tie net comes off the used pins and does not count, and that of every
other group does. ``spare_g41_ao32``, in ``te_regs``'s own group, fails on
its output. The write gates therefore take ``spare_g38``, in the channel
beside the first macro of slice 3, 11 um north of ``te_regs``, whose ``OR2``
the plan's distance also puts ahead of ``te_regs``'s own for ``_29730_`` at
the west end of ``te_regs``. The read gates take ``te_regs``'s group:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs
     - Output drives
   * - write term
     - ``spare_g38_ao32``
     - ``A1`` index bit 2 inverted, ``A2`` bit 1 inverted, ``A3`` bit 0,
       ``B1`` and ``B2`` bit 3
     - the ``OR2`` below
   * - write response
     - ``spare_g38_or2``
     - the loaded value and the write term
     - ``_29730_/A3``
   * - read select
     - ``spare_g41_ao21``
     - ``A1`` and ``A2`` the ``ID`` select, ``B`` the ``SYNC_PERIOD`` select
     - ``eco_31869/C1``
   * - read bit
     - ``spare_g41_or2``
     - ``sync_period_q[8]`` and the ``ID`` select
     - ``eco_31869/C2``

The plan lists every changed net: the four new output nets, the eight base
nets that gain or lose a pin (three of them both), and the tie nets of the
two groups, which lose the used pins. That is 14 nets, and the sign-off
configuration allows exactly as many rerouted nets. The other inputs of the
two groups stay tied, and the tie cells stay.

Routing
~~~~~~~

``make rev3-route`` edits release 2.1's DEF as text: the planned pins move
to their new nets, the new nets are added and the changed nets lose their
wiring. Every other line stays as run 56 wrote it. The changed nets are
then routed in a session in which every other net is held as fixed special
wiring within 8 um of the changed nets' cells, as for the tie nets of
release 2.1, and every new wire must stay inside that window.

The session routes from M2 to a top layer, trying M3, M4, M5 and M6 in
turn, and takes the lowest that closes. The routers do not check end-of-line
rules against special wiring, so each round splices the wiring into the
DEF and checks the design rules of the whole block. A marker between a
changed net and a held wire becomes a blockage on its layer for the next
round. A base input that changes net must keep the old net's landing, so a
via that lands elsewhere on that pin puts an M2 blockage there for the next
round. The first round with neither gives the wiring.

The old wiring of four of the changed nets ran on M5 and M6, so the change
touches M1 to M6 and the vias V1 to V5 even with the new wiring on M5 and
below. The sign-off configuration holds V6 to V9 and M7 to M9, the layers
that no changed net uses before or after, and the kit's base layers.

Revision 4 build
----------------

Revision 4 is laid out anew from its patched RTL by the flow of release 1.3,
in ``build/rev4``, and keeps release 1.3's outline, floorplan, pin plan and
power grid (see Floorplan). Two changes of the flow come with it:

- The divider's reset synchronizer is taken off the tree with the divider
  and joined to the root net after it (see Clock tree).
- The core's M5 straps keep 0.2 um from each macro (``PDN_MACRO_HALO``).
  Without the halo a strap ended 24 nm from the M5 obstruction of a macro in
  each band and touched the corner of another, five markers in the router's
  check of the routed DEF that the sign-off deck, which has no macro
  layout, does not see.

The spare stage of release 2.1 then runs on the routed database
(``make rev4-spares``) with the same group of 13 spares and a tie cell,
placed by the same plan. It places 41 groups, 533 spares or 1.49% of the
35,885 base cells, every base cell within 19.83 um of a complete group,
and holds every base line of the routed DEF. Revision 4 has no change list
of an ECO, so the plan reads no cone counts. The sign-off configuration
(``signoff/centaurus_te_rev4.toml``) and the own and hand-off checks take
the spare database.
