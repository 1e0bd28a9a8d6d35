--- a/rtl/te_regs.sv
+++ b/rtl/te_regs.sv
@@ -59,7 +59,7 @@
     localparam int REG_LOST0        = 4;
     localparam int REG_ID           = 8;
 
-    localparam logic [31:0] ID_VALUE = {16'h5445, 8'd2, 8'(ASM_BYTES)};
+    localparam logic [31:0] ID_VALUE = {16'h5445, 8'd3, 8'(ASM_BYTES)};
 
     // WRITE CHANNEL
     // The address and data are registered while the ready is low and decoded
@@ -72,9 +72,14 @@
     logic        write_valid_q;
     logic [1:0]  write_resp_q;
     logic        write_in_map;
+    logic        write_read_only;
 
-    assign write_fire   = write_ready && axi_awvalid && axi_wvalid;
-    assign write_in_map = write_index <= 10'(REG_ID);
+    // A write to a read-only register is answered with SLVERR and ignored. The
+    // decision is by address alone, whatever the strobes, and is part of the value
+    // that write_fire loads, so a response waiting for axi_bready never changes.
+    assign write_fire      = write_ready && axi_awvalid && axi_wvalid;
+    assign write_in_map    = write_index <= 10'(REG_ID);
+    assign write_read_only = (write_index == 10'(REG_STATUS)) || (write_index == 10'(REG_ID));
 
     always_ff @(posedge clk) begin
         if (!write_ready) begin
@@ -94,7 +99,7 @@
 
             if (write_fire) begin
                 write_valid_q <= 1'b1;
-                write_resp_q  <= write_in_map ? RESP_OKAY : RESP_SLVERR;
+                write_resp_q  <= (write_in_map && !write_read_only) ? RESP_OKAY : RESP_SLVERR;
             end else if (axi_bready) begin
                 write_valid_q <= 1'b0;
             end
