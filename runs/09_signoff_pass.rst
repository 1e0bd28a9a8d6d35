Sign-off pass
=============

The whole sign-off run on the routed database of commit ``0f78d50``, with the
configuration and bench of commit ``b8c55c8``, passed every check that
applies. The figures were recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (26 of 30, and 19 of 20 in control logic)
   PASS  coverage     3 of 3 items passed   (lines 98.6%, branches 95.8%)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.833%, VSS 2.615%, at most 3)
   PASS  drc          3 of 3 items passed   (17920 markers in 15 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS centaurus_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +71.3 ps (func, SS); shift +863 ps
   * - hold slack
     - +5.9 ps (func and shift, FF)
   * - placed cells
     - 32,305, of them 7,632 flops; 27,160 at synthesis
   * - cell area, utilization
     - 5,043 um2, 55.4% with the macros and taps
   * - wire length, vias
     - 261,267 um, 326,514
   * - power on the sustained workload
     - 68.1 mW, of it 51.8 mW for the macros with 2.0 mW each added
   * - clock slew at TT
     - 41.7 ps (at most 60)
   * - port register skew
     - 31.7 ps

The sign-off command's own ``clock_skew_ns`` figure (301 ps) spans every
register, the two divider registers at 62 ps included. The specification's
skew targets are per domain and per crossing pair, and are read by
``make clock-report``. The project's own checks passed on the same database:

.. code-block:: text

   PASS clock skew and insertion delay
   PASS scan shift: 16 chains, 7632 flops, 2465 shift cycles
   PASS reset x-check: no judged output unknown after reset
   PASS idle power: 0.562 mW against 16.285 mW of standard cells, 3.5% (limit 15%)
   PASS Vt mix: SLVT on 0.00% of the logic cells (limit 28%)
   PASS floorplan and scan

The RTL is frozen at this run. The die is 102.06 x 183.60 um (core 97.74 x
179.28 um), from the outline rule and 53% starting utilization.

Margins are thin in two places: hold at the fast corner (+5.9 ps) and the
drop on VDD (2.83% of 3%).
