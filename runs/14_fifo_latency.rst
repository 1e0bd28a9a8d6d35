Retire to FIFO write latency
============================

The specification bounds the latency from retire to FIFO write at 8
``clk_core`` cycles when no group spills. The bench checked only retire to
lanes within 32 cycles, which the worst group met exactly, and the figure
of 5 cycles (6 for held atoms) came from the pipeline description.

Measurement
-----------

``make fifo-latency`` (commit ``6965f47``, output above from commit
``210e400``) runs every bench run of
``design.json`` on the RTL in the event-driven simulator with
``tb/te_fifo_write_monitor.sv`` bound into each slice. The monitor follows
each record from the assembler's record register to the clock edge at which
a macro takes it, and the bench matches the records to those on the lanes
by content. A group is timed from its retire edge to the write of its last
byte, and a group with any byte through the skid buffer counts as spilled.
The bench fails above 8 cycles on a group without a spill, and the target
fails on a run without its measured line or with a group left untimed.

.. code-block:: text

   run                    groups best worst spilled worst untimed unmatched  verdict
   test=sustained           3828    5     6     968     7       0         0  pass
   test=overflow            6136    5     6    4099     7       0         0  pass
   test=latency              204    5     6       4     6       0         0  pass
   ...
   PASS retire to FIFO write: 37384 groups without a spill over 12 runs, 5 to 6 clk_core cycles (bound 8); 11635 groups with a spill, worst 7

Every one of the 12 runs has its worst group without a spill at 6 cycles
(the table per run is in the verification notes). The sign-off command's
bench runs cannot take the monitor: they build the RTL and the netlists
from the same files, and its design check fails a bench that binds into the
design, so they print ``retire to FIFO write: not measured``.

Seen to fail
------------

With one register stage added on the retire bus (a temporary RTL change,
reverted), the latency moved to 6 to 7 cycles and the 8-cycle bound still
held. The same change failed ``reset_core``, ``reset_half`` and ``enable``
for another reason: the stage had no reset and held a group while the slice
clock was stopped. With three stages every run with traffic failed at 9
cycles, while the old lane check still passed (36 against 37 cycles).

Lane-side bound
---------------

The lane check now derives its bound instead of meeting it with no slack:
8 cycles to the FIFO write, 25 through the read side, funnel and export on
an idle block, and 4 more when a group ends in a second record, 37 in all.
The worst group measured 32 cycles in Verilator, in the event-driven
simulator and on both netlists, so the bound keeps 5 cycles of margin.
Mutants gave the same verdicts as in run 10 with the wider bound (86.7% and
95%).

Not checked
-----------

- The lane bound covers lone groups on an idle block. Records queued behind
  other cores' records are not bounded.
- The monitor names two assembler signals, the FIFO write port and the
  macros' write enables. A rename makes the target fail, not skip.
- Netlist runs leave the measurement out, for the reason above.
