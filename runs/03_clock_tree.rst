Clock tree
==========

The first trial with the stock tree builder missed badly: setup -203 ps and
hold -440 ps by the estimate. The divider registers sat on a balanced leaf of
clk_core, so the whole clk_core depth was added to the divided clocks, and the
half mux (AO22x1) drove its port and its tree with a 308 ps edge. clk_half
leaves landed at 665 to 790 ps against a limit of 420 ps.

Fix, in the clock tree stage of commit ``121260f``:

- the divider is clocked from the core mux itself, one buffer ahead of the
  clk_core tree,
- each forwarded port gets its own buffer beside its mux,
- the root muxes and gates are upsized,
- the macro clock gates are taken off before the tree and hung on the leaves
  of their own input registers afterwards,
- clk_core is delayed toward the divided clocks within its insertion limit.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS
     - Hold
   * - stock tree
     - -203 ps (estimate)
     - -440 ps
   * - divider at the root, port buffers, larger muxes
     - -39 ps (estimate)
     - not read
   * - clock tree stage, repair at both corners
     - +57.7 ps, TNS 0
     - met, with 1,987 hold cells

The skew figures of commit ``b7e1e43`` were read without wire parasitics,
because the extracted values reach the timer only through a SPEF file. Commit
``a7c9e07`` writes and reads the SPEF for each corner, and the figures in the
README come from that version.
