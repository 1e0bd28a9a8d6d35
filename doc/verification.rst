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
       overflow, flushes while nearly full, ``LOSTn`` against the losses seen,
       the DR-02 pattern on every core
   * - ``+test=reset_core``, ``+test=reset_half``, ``+test=reset_quarter``
     - each reset alone in mid-traffic during a flush, an access in the first
       cycle after release, a flagged first record on every core, and the
       reset again with trace off and the FIFO clocks gated (SR-3)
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

The retire to lane bound of ``+test=latency`` is 32 ``clk_core`` cycles: the
specification's 8 cycles to the macro write, then publish (2), the pointer
crossing (4), a funnel pop on a beat edge (4), the read (4), the export (6) and
the next lane sample (4). The bench cannot see the macro write itself. The
worst group measured exactly 32, so the check has no slack.

Own checks
----------

These run on the routed database (``make own-checks``). Each was seen to fail
on a bad input.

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
   * - ``clock-report``
     - skew and insertion delay per domain, over its registers and macro
       clock pins (write clocks on ``clk_core``, read clocks on
       ``clk_half``), and at every crossing register pair, from the
       ``clk_core`` pin; fails on a macro read clock moved to 430 ps, and
       stops on an arrivals file with no macro pins or a pin listed twice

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
- The scan simulation covers shift only, with no capture cycle.
- The power figures rest on the macro's typical-only view and leave out
  glitches.
