Hold in shift mode
==================

A sign-off timing run on the first routed database passed the functional mode
and failed shift mode at every corner:

.. code-block:: text

   shift hold -119 ps at SS, 99 / 119 / 136 failing endpoints at SS / TT / FF
   electrical: 79 ports meet logic directly

In shift mode scan_clk reaches the divided trees through their muxes ahead of
the clk_core tree, because in functional mode those trees start after the
divider's clock-to-output and the mux. The functional repair also removed the
hold cells that a shift repair had placed.

- A shift-mode hold stage of its own runs under the shift constraints, and
  its cells are kept from the functional repair (commit ``8b1d536``).
- Delay cells on the scan clock branch to the divided muxes (109 ps) line the
  three trees up in shift mode as in the functional one (commit ``4f8fc27``).
- Every switching port gets a buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold endpoints after routing
     - Worst
     - Shift hold cells
   * - margin 20 ps
     - not read
     - not read
     - 5,850 (rejected)
   * - margin 5 ps, before the clock branch delay
     - 126
     - -33 ps
     - 651
   * - with the clock branch delay
     - 10
     - -13 ps
     - 362

The router's timer read the last figures. The later ECO stage on the routed
database has nothing left to repair, and sign-off reads hold met in both
modes (see the sign-off records).
