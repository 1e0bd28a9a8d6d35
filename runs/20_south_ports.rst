South ports at the boundary clock
=================================

The cluster launches the AXI and sideband inputs and samples the outputs on
``clk_half_out``, the forwarded copy of ``clk_half``. The specification's
limits now count the ``axi_*`` and ``sb_*`` budgets from that clock at the
pin, as they count the lanes from ``clk_quarter_out``. Release 1.0 set these
budgets on ``clk_half`` from its mean register arrival and held the outputs'
hold against ``clk_half_out`` as well, which the budget check could not see.

Change
------

The south inputs and outputs now take their 1.0 ns budget and their 0 ps
minimum on ``clk_half_out`` alone (``constraints/func.sdc``, commit
``a5cd152``). No constraint against the internal ``clk_half`` is left on
them. At SS the forwarded edge reaches its pin about 100 to 170 ps after the mean
``clk_half`` register clock, so inputs lose that much setup and gain it in
hold, and outputs the other way round.

``make south-ports`` times the hand-off netlist and parasitics one corner a
session and prints the worst setup and hold slack of each AXI channel and
sideband signal. ``SOUTH_SDC`` names another constraint file, so release 1.0's
file can be timed on any database.

Results
-------

Before: run 11's database under release 1.0's constraints (the file of commit
``210e400``). After: run 24's database (commit ``9dc411a``) under the new
constraints. Slack in ps:

.. code-block:: text

   group          dir    | SS setup / hold           | TT setup / hold           | FF setup / hold
                         | before -> after           | before -> after           | before -> after
   axi_aw         input  |   422-> 293 /  160-> 304 |   585-> 487 /  111-> 216 |   672-> 592 /   79-> 166
   axi_aw         output |   490-> 560 /  209-> 148 |   627-> 685 /  138->  97 |   702-> 753 /   97->  69
   axi_w          input  |   402-> 295 /  161-> 287 |   572-> 488 /  111-> 205 |   663-> 592 /   82-> 158
   axi_w          output |   508-> 560 /  178-> 148 |   640-> 685 /  120->  97 |   712-> 753 /   86->  69
   axi_b          input  |   640-> 494 /  177-> 326 |   736-> 629 /  117-> 231 |   786-> 701 /   83-> 174
   axi_b          output |   398-> 559 /  174-> 236 |   558-> 682 /  112-> 153 |   648-> 751 /   77-> 106
   axi_ar         input  |   413-> 201 /  175-> 308 |   576-> 427 /  121-> 218 |   663-> 551 /   87-> 166
   axi_ar         output |   512-> 572 /  190-> 215 |   638-> 691 /  122-> 140 |   707-> 758 /   83->  98
   axi_r          input  |   588-> 492 /  214-> 324 |   697-> 628 /  145-> 229 |   756-> 701 /  104-> 171
   axi_r          output |   418-> 392 /  175-> 212 |   571-> 567 /  112-> 138 |   660-> 668 /   76->  95
   sb_timestamp   input  |   615-> 496 /  164-> 292 |   718-> 631 /  112-> 209 |   772-> 703 /   80-> 162
   sb_trigger     input  |   649-> 525 /  156-> 309 |   743-> 653 /  108-> 220 |   791-> 720 /   79-> 169
   sb_flush       input  |   636-> 529 /  159-> 305 |   735-> 655 /  110-> 217 |   786-> 722 /   82-> 167
   sb_flush_done  output |   546-> 616 /  179-> 202 |   670-> 726 /  114-> 132 |   740-> 786 /   78->  93

On run 11's own database the new constraints alone took 113 to 126 ps of
setup from every input group at SS and added 136 to 150 ps of hold, and gave
the outputs 110 to 123 ps more setup with their hold unchanged. The worst
input at SS is now ``axi_ar`` with +201 ps, 92 ps below its figure on run
11's database under the same constraints, because its paths
were placed and routed again with the block. The worst hold is +68.8 ps on ``axi_wready``
at FF. Sign-off's sdc, slack and constrained checks pass
on run 24 with the new limits.

The south inputs still carry about three delay cells a bit (192 on
``sb_timestamp``). They serve the shift mode, where the tester's inputs count
from the mean ``scan_clk`` register clock with a 0 ps minimum: there
``sb_timestamp`` holds by +27.6 ps at FF with the cells, which make about
85 ps of its path at FF. The functional mode does not need them, since
``make hold-classes`` gives these paths +137 ps of hold at FF with the cells
taken out.

Not checked
-----------

- Release 1.0's constraints were not timed on run 24's database by the
  sign-off command, only by ``make south-ports``.
- The shift-mode figure was read from the hand-off netlist in OpenSTA on one
  port group, and the cells' delay from the router's timer with placement
  parasitics.
