First placement
===============

The first pass of the floorplan, power grid and placement stages ran on the
16-byte netlist of commit ``d959479``, with ideal clocks and estimated wires.

The outline came from the netlist: 4,507 um2 of cells after the scan swap,
4,494 um2 of macros and an allowance for taps give 17,344 um2 of core at 53%,
so the die is 101.5 um by 182.8 um (height to width 1.80). Measured starting
utilization was 52.9%, and 53.7% after placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
   * - clk_core
     - +100.6
     - 0
     - -7.6 (463 ends, before the tree)
   * - clk_half
     - +301.1
     - 0
     - -5.8
   * - clk_quarter
     - +426.6
     - 0
     - +43.0

- The worst clk_core path runs from ``skid_count`` to ``write_alloc`` in a
  slice's assembler, 25 levels of logic with an arrival of 846 ps. It is the
  RTL's own depth, not wire.
- A trial global route ended with no overflow and 14.2% use. The worst spot,
  119%, was at the pin edge of ``u_slice1/u_mem1``.
- Sixteen scan chains of 477 or 478 flops were stitched, with the 1,409
  falling-edge flops at the chain heads.

The placed timing met the placement target (within 5% of the period) with 100 ps to
spare, so no RTL change was needed before the clock tree.
