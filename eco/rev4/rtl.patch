--- a/rtl/centaurus_te.sv
+++ b/rtl/centaurus_te.sv
@@ -100,6 +100,7 @@
     logic       rst_half;
     logic       rst_any;
     logic       half_phase;
+    logic       trace_en_core;
 
     logic [3:0] slice_clk_req;
     logic [3:0] wr_clk_req;
@@ -116,6 +117,7 @@
         .rst_quarter_n    (rst_quarter_n),
         .scan_mode        (scan_mode),
         .scan_en          (scan_en),
+        .trace_en         (trace_en),
         .slice_clk_req    (slice_clk_req),
         .wr_clk_req       (wr_clk_req),
         .rd_clk_req       (rd_clk_req),
@@ -136,6 +138,7 @@
         .rst_half         (rst_half),
         .rst_quarter      (),
         .rst_any          (rst_any),
+        .trace_en_core    (trace_en_core),
         .half_phase       (half_phase)
     );
 
@@ -225,6 +228,7 @@
         .rt_pc             (rt0_pc),
         .rt_ctx            (rt0_ctx),
         .trace_en          (trace_en),
+        .trace_en_core     (trace_en_core),
         .sync_period       (sync_period),
         .close_cycles      (close_cycles),
         .trigger_toggle    (trigger_toggle),
@@ -266,6 +270,7 @@
         .rt_pc             (rt1_pc),
         .rt_ctx            (rt1_ctx),
         .trace_en          (trace_en),
+        .trace_en_core     (trace_en_core),
         .sync_period       (sync_period),
         .close_cycles      (close_cycles),
         .trigger_toggle    (trigger_toggle),
@@ -307,6 +312,7 @@
         .rt_pc             (rt2_pc),
         .rt_ctx            (rt2_ctx),
         .trace_en          (trace_en),
+        .trace_en_core     (trace_en_core),
         .sync_period       (sync_period),
         .close_cycles      (close_cycles),
         .trigger_toggle    (trigger_toggle),
@@ -348,6 +354,7 @@
         .rt_pc             (rt3_pc),
         .rt_ctx            (rt3_ctx),
         .trace_en          (trace_en),
+        .trace_en_core     (trace_en_core),
         .sync_period       (sync_period),
         .close_cycles      (close_cycles),
         .trigger_toggle    (trigger_toggle),
--- a/rtl/te_clocks.sv
+++ b/rtl/te_clocks.sv
@@ -8,6 +8,7 @@
     input  logic       rst_quarter_n,
     input  logic       scan_mode,
     input  logic       scan_en,
+    input  logic       trace_en,         // clk_half
 
     // Gate requests
     input  logic [3:0] slice_clk_req,    // clk_core
@@ -37,6 +38,7 @@
     output logic       rst_quarter,
     output logic       rst_any,
 
+    output logic       trace_en_core,    // trace_en one clk_core cycle later
     output logic       half_phase
 );
 
@@ -90,18 +92,26 @@
     assign clk_quarter_out = clk_quarter_root;
 
     // BEAT PHASE
-    // half_phase is high in the clk_half cycle that holds divider values 00
-    // and 01, which ends on a clk_quarter rising edge. Bit 1 is sampled on the
-    // falling clk_half edge, where it does not change, because at a rising
-    // edge a zero-delay simulation would see the divider's new value.
-    logic quarter_level;
-
-    always_ff @(negedge clk_half_root) begin
-        quarter_level <= divider[1];
+    // half_phase is high in the clk_half cycle that ends on a clk_quarter rising
+    // edge. beat_toggle changes on every clk_quarter edge, and each clk_half edge
+    // compares it with its value one clk_half edge earlier, so the phase comes
+    // from registers of the divided clocks and not from the divider. The phase
+    // registers hold no state of the trace: only a clk_quarter reset restarts
+    // the toggle, and the funnel is in reset until the phase is right again.
+    logic beat_toggle;
+    logic beat_seen;
+
+    always_ff @(posedge clk_quarter_root) begin
+        if (rst_quarter) begin
+            beat_toggle <= 1'b0;
+        end else begin
+            beat_toggle <= !beat_toggle;
+        end
     end
 
     always_ff @(posedge clk_half_root) begin
-        half_phase <= quarter_level;
+        beat_seen  <= beat_toggle;
+        half_phase <= beat_toggle ^ beat_seen;
     end
 
     // DOMAIN RESETS
@@ -123,7 +133,38 @@
         .reset_out (rst_quarter)
     );
 
-    assign rst_any = rst_core | rst_half | rst_quarter;
+    // RESET REACH
+    // A domain reset must reach the registers of the slower clocks however
+    // short it is. rst_core is held for three more clk_core cycles and rst_half
+    // for one more clk_half cycle, so that rst_any spans at least one
+    // clk_quarter edge for every pulse that a synchronizer samples. The extra
+    // clk_half cycle also keeps the funnel in reset for one edge after te_regs
+    // clears flush_toggle, so the funnel's copy takes the cleared toggle before
+    // a difference can be taken for a request.
+    logic [2:0] core_reset_hold;
+    logic       half_reset_hold;
+
+    always_ff @(posedge clk_core_root) begin
+        core_reset_hold <= {core_reset_hold[1:0], rst_core};
+    end
+
+    always_ff @(posedge clk_half_root) begin
+        half_reset_hold <= rst_half;
+    end
+
+    assign rst_any = rst_core | (|core_reset_hold) | rst_half | half_reset_hold | rst_quarter;
+
+    // TRACE ENABLE
+    // Capture takes trace_en one clk_core cycle after it changes, on a running
+    // or a gated slice clock alike, because the gate of an idle slice opens
+    // one cycle after trace_en is set.
+    always_ff @(posedge clk_core_root) begin
+        if (rst_any) begin
+            trace_en_core <= 1'b0;
+        end else begin
+            trace_en_core <= trace_en;
+        end
+    end
 
     // GATE ENABLES
     // Each enable is registered on the free-running root of its own gate and
--- a/rtl/te_slice.sv
+++ b/rtl/te_slice.sv
@@ -24,6 +24,7 @@
 
     // Configuration and sideband, clk_half
     input  logic                   trace_en,
+    input  logic                   trace_en_core, // clk_core
     input  logic [15:0]            sync_period,
     input  logic [7:0]             close_cycles,
     input  logic                   trigger_toggle,
@@ -94,7 +95,7 @@
     te_capture u_capture (
         .clk            (clk_slice),
         .rst_any        (rst_any),
-        .trace_en       (trace_en),
+        .trace_en       (trace_en_core),
         .rt_valid       (rt_valid),
         .rt_br_valid    (rt_br_valid),
         .rt_br_taken    (rt_br_taken),
@@ -227,7 +228,7 @@
     // The slice clock runs while trace is enabled, while anything is held
     // or in flight, and while a toggle from te_regs is still unseen.
     assign slice_active  = group_valid | enabled | held_present | timestamp_due | assembler_active;
-    assign slice_clk_req = trace_en | slice_active | toggle_pending;
+    assign slice_clk_req = trace_en | trace_en_core | slice_active | toggle_pending;
     assign busy          = slice_active | publish_pending;
 
 endmodule
