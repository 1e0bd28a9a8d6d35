#!/usr/bin/env python3
import sys

source, shadow, target = sys.argv[1:4]
text = open(source).read()


def substitute(old, new, what):
    global text
    if text.count(old) != 1:
        sys.exit(f"make_copy.py: {what} not found exactly once in {source}")
    text = text.replace(old, new)


# READ SIDE AS A MODELLED REGISTER
substitute("    input  logic [8:0]             read_count,    // clk_half\n",
           "    input  logic                   read_step,\n",
           "the read_count port")
substitute("    localparam int RESTART_RECORDS = DEPTH / 4;\n",
           "    localparam int RESTART_RECORDS = DEPTH / 4;\n"
           "    logic [8:0] read_count;      // proof model of the read side\n",
           "RESTART_RECORDS")

# PROOF-ONLY SWITCHES
# Both are off in every skid proof. The overwrite search sets them.
substitute("    localparam int DEPTH      = (ASM_BYTES == 20) ? 128 : 256;\n",
           "`ifdef PROOF_DEPTH\n"
           "    localparam int DEPTH      = `PROOF_DEPTH;\n"
           "`else\n"
           "    localparam int DEPTH      = (ASM_BYTES == 20) ? 128 : 256;\n"
           "`endif\n",
           "DEPTH")
substitute("        if (skid_count == 5'd0) begin\n            skid_records = 2'd0;\n",
           "`ifdef MUTANT_SKID_RECORDS\n"
           "        if (1'b1) begin\n"
           "`else\n"
           "        if (skid_count == 5'd0) begin\n"
           "`endif\n"
           "            skid_records = 2'd0;\n",
           "the skid_records decode")

# SHADOW BEFORE ENDMODULE
head, separator, tail = text.rpartition("endmodule")
if not separator or tail.strip():
    sys.exit(f"make_copy.py: {source} does not end with endmodule")
open(target, "w").write(head + open(shadow).read() + "\nendmodule\n")
