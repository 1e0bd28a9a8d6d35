Only in b: models
--- a/rtl/centaurus_te.sv
+++ b/rtl/centaurus_te.sv
@@ -155,6 +155,7 @@
     logic             flush_toggle;
     logic             flush_request;
     logic [3:0]       lost_clear_toggle;
+    logic [31:0]      lost_subtrahend;
     logic [63:0]      timestamp;
     logic             ts_valid;
     logic [3:0][31:0] lost_count;
@@ -194,6 +195,7 @@
         .flush_toggle      (flush_toggle),
         .flush_request     (flush_request),
         .lost_clear_toggle (lost_clear_toggle),
+        .lost_subtrahend   (lost_subtrahend),
         .timestamp         (timestamp),
         .ts_valid          (ts_valid),
         .lost_count        (lost_count),
@@ -228,6 +230,7 @@
         .trigger_toggle    (trigger_toggle),
         .flush_toggle      (flush_toggle),
         .lost_clear_toggle (lost_clear_toggle[0]),
+        .lost_subtrahend   (lost_subtrahend),
         .timestamp         (timestamp),
         .ts_valid          (ts_valid),
         .lost_count        (lost_count[0]),
@@ -268,6 +271,7 @@
         .trigger_toggle    (trigger_toggle),
         .flush_toggle      (flush_toggle),
         .lost_clear_toggle (lost_clear_toggle[1]),
+        .lost_subtrahend   (lost_subtrahend),
         .timestamp         (timestamp),
         .ts_valid          (ts_valid),
         .lost_count        (lost_count[1]),
@@ -308,6 +312,7 @@
         .trigger_toggle    (trigger_toggle),
         .flush_toggle      (flush_toggle),
         .lost_clear_toggle (lost_clear_toggle[2]),
+        .lost_subtrahend   (lost_subtrahend),
         .timestamp         (timestamp),
         .ts_valid          (ts_valid),
         .lost_count        (lost_count[2]),
@@ -348,6 +353,7 @@
         .trigger_toggle    (trigger_toggle),
         .flush_toggle      (flush_toggle),
         .lost_clear_toggle (lost_clear_toggle[3]),
+        .lost_subtrahend   (lost_subtrahend),
         .timestamp         (timestamp),
         .ts_valid          (ts_valid),
         .lost_count        (lost_count[3]),
--- a/rtl/te_assembler.sv
+++ b/rtl/te_assembler.sv
@@ -14,6 +14,7 @@
     input  logic                   trigger_toggle,
     input  logic                   flush_toggle,
     input  logic                   lost_clear_toggle,
+    input  logic [31:0]            lost_subtrahend,  // clk_half, stable while a toggle is in flight
     input  logic [63:0]            timestamp,
 
     // Stage 2 group and packet state
@@ -104,7 +105,7 @@
     assign trigger_edge    = trigger_sample != trigger_seen;
     assign flush_edge      = flush_sample != flush_seen;
     assign trigger_request = enabled & (trigger_pending | trigger_edge);
-    assign clear_request   = (clear_sample != clear_seen) & ~rst_any;
+    assign clear_request   = clear_sample != clear_seen;
     assign disable_request = enabled_seen & ~enabled;
     assign toggle_pending  = (trigger_toggle != trigger_sample) | trigger_edge
                            | (flush_toggle != flush_sample) | flush_edge
@@ -294,18 +295,148 @@
     end
 
     // LOSS COUNT
-    logic lost_saturated;
+    // A write-back subtracts down to zero, and a drop in the same cycle still counts.
+    // The subtraction is taken one cycle ahead, in the cycle that samples the toggle,
+    // from the count at that edge, and the increment applied at that edge is kept beside
+    // it. In the request cycle the count is then that difference plus zero, one or two,
+    // picked by the kept increment and the late drop. Each sum is a prefix tree, since an
+    // adder from the library of the synthesis is a ripple of full adders, and the levels
+    // of each tree are kept, since synthesis otherwise folds them back into a ripple.
+    logic        lost_saturated;
+    logic        lost_counting;              // the count steps up at this edge
+    logic        lost_counted;               // it stepped up at the sampling edge
+    logic [31:0] lost_start;                 // count taken into the difference
+    (* keep *)
+    logic [5:0][31:0] lost_generate;         // carry generate over 2**level bits
+    (* keep *)
+    logic [5:0][31:0] lost_propagate;        // carry propagate over 2**level bits
+    logic [32:0] lost_difference;            // count - value, two's complement
+    logic [32:0] lost_base;                  // the same, kept from the sampling edge
+    logic [5:0][32:0] lost_ones;             // bits of lost_base all one over 2**level bits
+    logic [5:0][31:0] lost_upper_ones;       // the same for lost_base[32:1]
+    logic [32:0] lost_base_one;              // lost_base + 1
+    logic [32:0] lost_base_two;              // lost_base + 2
+    logic [32:0] lost_taken;                 // count - value in the request cycle
+    logic [32:0] lost_sum;                   // the same plus the drop
+    logic [31:0] lost_loaded;
+    logic        lost_base_high;             // lost_base is 0xffff_fffc or more
+    logic        lost_base_full;             // lost_base is 0xffff_ffff
+    logic        lost_base_one_full;         // lost_base + 1 is 0xffff_ffff or more
+    logic        lost_base_two_full;         // lost_base + 2 is 0xffff_ffff or more
+    logic        lost_sum_full;
+    logic        lost_loaded_full;
+
+    assign lost_counting = !rst_core && !clear_request && dropped && !lost_saturated;
+    assign lost_start    = rst_core ? 32'd0 : lost_count;
+
+    // DIFFERENCE AT THE SAMPLING EDGE
+    always_comb begin
+        lost_generate[0]  = lost_start & ~lost_subtrahend;
+        lost_propagate[0] = lost_start ^ ~lost_subtrahend;
+        for (int level = 1; level < 6; level++) begin
+            for (int position = 0; position < 32; position++) begin
+                if (position >= (1 << (level - 1))) begin
+                    lost_generate[level][position]  = lost_generate[level - 1][position]
+                                                    | (lost_propagate[level - 1][position]
+                                                       & lost_generate[level - 1][position - (1 << (level - 1))]);
+                    lost_propagate[level][position] = lost_propagate[level - 1][position]
+                                                    & lost_propagate[level - 1][position - (1 << (level - 1))];
+                end else begin
+                    lost_generate[level][position]  = lost_generate[level - 1][position];
+                    lost_propagate[level][position] = lost_propagate[level - 1][position];
+                end
+            end
+        end
+
+        // The carry into the word is one, for the two's complement of the value.
+        lost_difference[0] = !lost_propagate[0][0];
+        for (int position = 1; position < 32; position++) begin
+            lost_difference[position] = lost_propagate[0][position]
+                                      ^ (lost_generate[5][position - 1] | lost_propagate[5][position - 1]);
+        end
+        lost_difference[32] = !(lost_generate[5][31] | lost_propagate[5][31]);
+    end
 
     always_ff @(posedge clk) begin
-        if (rst_core || clear_request) begin
+        if (lost_clear_toggle != clear_sample) begin
+            lost_base    <= lost_difference;
+            lost_counted <= lost_counting;
+        end
+    end
+
+    // LOAD IN THE REQUEST CYCLE
+    always_comb begin
+        lost_ones[0]       = lost_base;
+        lost_upper_ones[0] = lost_base[32:1];
+        for (int level = 1; level < 6; level++) begin
+            for (int position = 0; position < 33; position++) begin
+                if (position >= (1 << (level - 1))) begin
+                    lost_ones[level][position] = lost_ones[level - 1][position]
+                                               & lost_ones[level - 1][position - (1 << (level - 1))];
+                end else begin
+                    lost_ones[level][position] = lost_ones[level - 1][position];
+                end
+            end
+            for (int position = 0; position < 32; position++) begin
+                if (position >= (1 << (level - 1))) begin
+                    lost_upper_ones[level][position] = lost_upper_ones[level - 1][position]
+                                                     & lost_upper_ones[level - 1][position - (1 << (level - 1))];
+                end else begin
+                    lost_upper_ones[level][position] = lost_upper_ones[level - 1][position];
+                end
+            end
+        end
+
+        lost_base_one[0] = !lost_base[0];
+        lost_base_two[0] = lost_base[0];
+        lost_base_two[1] = !lost_base[1];
+        for (int position = 1; position < 33; position++) begin
+            lost_base_one[position] = lost_base[position] ^ lost_ones[5][position - 1];
+        end
+        for (int position = 2; position < 33; position++) begin
+            lost_base_two[position] = lost_base[position] ^ lost_upper_ones[5][position - 2];
+        end
+    end
+
+    // A sum above 0xffff_ffff shows as bit 32 with the difference not negative.
+    assign lost_taken = lost_counted ? lost_base_one : lost_base;
+    assign lost_sum   = lost_counted ? (dropped ? lost_base_two : lost_base_one)
+                                     : (dropped ? lost_base_one : lost_base);
+
+    always_comb begin
+        if (lost_taken[32]) begin
+            lost_loaded = {31'd0, dropped};
+        end else if (lost_sum[32]) begin
+            lost_loaded = 32'hffff_ffff;
+        end else begin
+            lost_loaded = lost_sum[31:0];
+        end
+    end
+
+    // The full flag of each sum is formed from the register, so the drop only selects it.
+    // A sum that is not negative reaches 0xffff_ffff only from the top three values.
+    assign lost_base_high     = lost_base[32:2] == {1'b0, 30'h3fff_ffff};
+    assign lost_base_full     = lost_base_high && lost_base[1] && lost_base[0];
+    assign lost_base_one_full = lost_base_high && lost_base[1];
+    assign lost_base_two_full = lost_base_high && (lost_base[1] || lost_base[0]);
+    assign lost_sum_full      = lost_counted ? (dropped ? lost_base_two_full : lost_base_one_full)
+                                             : (dropped ? lost_base_one_full : lost_base_full);
+    assign lost_loaded_full   = !lost_taken[32] && lost_sum_full;
+
+    always_ff @(posedge clk) begin
+        if (rst_core) begin
             lost_count     <= 32'd0;
             lost_saturated <= 1'b0;
+        end else if (clear_request) begin
+            lost_count     <= lost_loaded;
+            lost_saturated <= lost_loaded_full;
         end else if (dropped && !lost_saturated) begin
             lost_count     <= lost_count + 32'd1;
             lost_saturated <= lost_count == 32'hffff_fffe;
         end
     end
 
+
     // ------------------------------------------------------------------
     // STAGE 3: PACKET STREAM
     // ------------------------------------------------------------------
--- a/rtl/te_regs.sv
+++ b/rtl/te_regs.sv
@@ -38,6 +38,7 @@
     output logic             flush_toggle,
     output logic             flush_request,  // flush_toggle changes on the next edge
     output logic [3:0]       lost_clear_toggle,
+    output logic [31:0]      lost_subtrahend,  // held from each LOSTn write until every slice has taken it
     output logic [63:0]      timestamp,
     output logic             ts_valid,
 
@@ -58,7 +59,7 @@
     localparam int REG_LOST0        = 4;
     localparam int REG_ID           = 8;
 
-    localparam logic [31:0] ID_VALUE = {16'h5445, 8'd1, 8'(ASM_BYTES)};
+    localparam logic [31:0] ID_VALUE = {16'h5445, 8'd2, 8'(ASM_BYTES)};
 
     // WRITE CHANNEL
     // The address and data are registered while the ready is low and decoded
@@ -107,6 +108,42 @@
     assign axi_bvalid  = write_valid_q && !rst_half;
     assign axi_bresp   = write_resp_q;
 
+    // LOSS COUNT WRITE-BACK
+    // The value is taken from the bus in the fire cycle, since only bits 15:0 have
+    // a registered copy. AXI holds both valids up to the ready cycle, so the ready
+    // and the registered address mark that cycle, and the late valids stay off the
+    // load enable, which hold delay for the scan shift then may share. Reads wait
+    // two cycles after such a write, so that every slice has subtracted it before a
+    // read samples the count.
+    logic lost_write;
+    logic lost_read_hold;
+
+    assign lost_write = write_ready && (write_index[9:2] == 8'(REG_LOST0 / 4));
+
+    always_ff @(posedge clk) begin
+        if (rst_half) begin
+            lost_subtrahend <= '0;
+            lost_read_hold  <= 1'b0;
+        end else begin
+            lost_read_hold <= lost_write;
+            if (lost_write) begin
+                lost_subtrahend[7:0]   <= axi_wstrb[0] ? axi_wdata[7:0] : 8'd0;
+                lost_subtrahend[15:8]  <= axi_wstrb[1] ? axi_wdata[15:8] : 8'd0;
+                lost_subtrahend[23:16] <= axi_wstrb[2] ? axi_wdata[23:16] : 8'd0;
+                lost_subtrahend[31:24] <= axi_wstrb[3] ? axi_wdata[31:24] : 8'd0;
+            end
+        end
+    end
+
+    // One value serves every slice, and a slice takes it within three clk_core cycles
+    // of the toggle, so it must hold for the two clk_half cycles after each load. The
+    // cycles just after a reset are left out, since the reset itself zeroed the value.
+    LostSubtrahendStable: assert property (@(posedge clk) disable iff (rst_half)
+        (!$past(rst_half, 1) && !$past(rst_half, 2) && !$past(rst_half, 3)
+         && (($past(lost_subtrahend, 1) != $past(lost_subtrahend, 2))
+             || ($past(lost_subtrahend, 2) != $past(lost_subtrahend, 3))))
+        |-> (lost_subtrahend == $past(lost_subtrahend, 1)));
+
     // READ CHANNEL
     logic        read_ready;
     logic        read_fire;
@@ -131,7 +168,7 @@
             read_resp_q  <= RESP_OKAY;
             read_data_q  <= '0;
         end else begin
-            read_ready <= axi_arvalid && !read_ready && !read_valid_q;
+            read_ready <= axi_arvalid && !read_ready && !read_valid_q && !lost_write && !lost_read_hold;
 
             if (read_fire) begin
                 read_valid_q <= 1'b1;
--- a/rtl/te_slice.sv
+++ b/rtl/te_slice.sv
@@ -29,6 +29,7 @@
     input  logic                   trigger_toggle,
     input  logic                   flush_toggle,
     input  logic                   lost_clear_toggle,
+    input  logic [31:0]            lost_subtrahend,
     input  logic [63:0]            timestamp,
     input  logic                   ts_valid,
 
@@ -164,6 +165,7 @@
         .trigger_toggle       (trigger_toggle),
         .flush_toggle         (flush_toggle),
         .lost_clear_toggle    (lost_clear_toggle),
+        .lost_subtrahend      (lost_subtrahend),
         .timestamp            (timestamp),
         .enabled              (enabled),
         .group_valid          (group_valid),
Only in b: tb
Only in b: tests
