First whole sign-off run
========================

The first whole run of the sign-off command was made on the routed database
of commit ``4f8fc27``. It passed 21 checks, among them slack in both modes at
every corner (setup +73.3 ps, hold +7.2 ps), clocks, electrical, routing, DRC
and LVS. Most failures had one cause:

.. code-block:: text

   FAIL  structure  2 combinational loops not listed: (clk_half_out_buffer), (clk_quarter_out_buffer)
   FAIL  equiv      2 of 176 outputs differ from the synthesised netlist: clk_half_out, clk_quarter_out
   ERROR power      the workload test=sustained fails on the final netlist: BENCH FAIL,
                    after: ERROR cycle 16: clk_half_out did not toggle on a clk_core edge
   ERROR gatesim    final/build: Wire inputs its own output, creating circular logic (wire x=x)

The forwarded-clock port buffers were inserted with a new net on the port
side, and the old net kept the port's name. A netlist written from the
database then joined that net to the port again, which closed a loop through
each buffer. The flow now renames the old net (commit ``a5eb3ba``).

The other failures were 22 AXI inputs that no register reads (byte offset and
the upper half of the write data), now listed in the configuration with their
reason, the mutant bar (23 of 30 caught, against 26), and the missing record
of figures.
