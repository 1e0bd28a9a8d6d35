Routing at the macro edges
==========================

The first detailed route left 5,206 markers, shorts and spacing faults on M4
at the west edge of every macro, where signal wires entered the 100 nm strip
in which the macro's supply rails run.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router markers
   * - first route
     - 0
     - 5,206
   * - M4 strip at the macro edge closed
     - 0
     - 12,188
   * - M5 also closed over the pin column
     - 0
     - 0

Closing the M4 strip alone made the router drop vias onto the pins from M5,
which broke more rules. With M5 closed over the pin column too, the detailed
route closed in 5 s with no marker (commit ``c889135``). The blockages are
added in the route stage, not in the floorplan.
