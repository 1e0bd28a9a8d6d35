Sign-off on the routed database
===============================

After the port net fix, a whole run on the routed database of commit
``a5eb3ba`` passed 27 checks and failed two: the mutant bar and the record of
figures, which needs a run with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.83%, VSS 2.61%, at most 3)
   PASS  drc          3 of 3 items passed   (17997 markers in 15 rules that stock blocks break too)
   PASS  gatesim      22 of 22 items passed
   FAIL  mutants      76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL centaurus_te (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slowest corner
     - +66.2 ps (func, SS)
   * - hold slack, worst corner
     - +7.2 ps (func and shift, FF)
   * - cells placed
     - 32,319 (27,141 logic cells at synthesis)
   * - cell area
     - 5,047 um2
   * - utilization
     - 55.5%
   * - wire length
     - 260,737 um
   * - power on the sustained workload
     - 68.1 mW (51.8 mW of it macros, with 2.0 mW per macro added)
   * - export
     - 4.00 GB/s

The scan chains were then reordered so that each ends on a register with a
reset (commit after ``334beb5``), because the four-state reset check read
``scan_out[15:12]`` unknown after power-on: those chains ended on FIFO read
data and a flush snapshot, which have no reset. After the reroute the own
checks all pass. The tests for the surviving mutants are in the next record.
