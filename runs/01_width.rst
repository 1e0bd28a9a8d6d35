Record width from the first synthesis
=====================================

The whole block was synthesized at each allowed record width with the settings
that the flow keeps (slow-corner LVT views, scan-ready flops, registers kept),
on the RTL of commit ``2952212``. The log excerpts are in the tools folder.

.. list-table::
   :header-rows: 1

   * - ``ASM_BYTES``
     - Cells, with the 16 macros
     - Registers
     - Area (um2, with macros)
   * - 12
     - 26,917
     - 7,280
     - 8,376
   * - 16
     - 27,176
     - 7,632
     - 8,444
   * - 20
     - 26,749
     - 7,572
     - 8,414

The width moves the count by less than 2%, because the crossbar, record
register and skid buffer are a small share of a slice. About a quarter of the
cells are inverters behind flops that have only an inverted output. 16 bytes
comes nearest to the planned 48,000 instances, so ``ASM_BYTES`` stays at 16.
The block is 43% below the estimate at that width, and it is not padded. The
floorplan is sized from these figures, not from the estimate.

All three netlists were proved equal to the RTL. The first trial, on commit
``d959479``, gave 25,887 to 26,213 cells before later RTL fixes.
