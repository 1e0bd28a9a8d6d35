--- a/tb/centaurus_te_tb.sv
+++ b/tb/centaurus_te_tb.sv
@@ -47,6 +47,7 @@
   localparam int TOPBYTE = 4;
   localparam int DIRECTED = 5;
   localparam int WIDE = 6;
+  localparam int PLAIN = 7;                   // a group in every cycle with no branch
 
   // event kinds
   localparam int ATOM = 0;
@@ -321,6 +322,22 @@
     quarter_seen = clk_quarter_out;
   end
 
+  // Phase of the next rising clk_core edge, read at a falling edge: 0 on a
+  // clk_quarter edge, 2 on a clk_half edge alone, 1 and 3 on clk_core edges
+  // alone.
+  function automatic int next_edge_phase();
+    case ({clk_half_out, clk_quarter_out})
+      2'b00: return 0;
+      2'b11: return 1;
+      2'b01: return 2;
+      default: return 3;
+    endcase
+  endfunction
+
+  task automatic wait_edge_phase(int phase);
+    do @(negedge clk_core); while (next_edge_phase() != phase);
+  endtask
+
   // SHADOW STATE
 
   int record_bytes = 16;
@@ -332,6 +349,7 @@
   int segment_status [$];
 
   int reset_assert [$];
+  int reset_acted [$];                        // clk_quarter edge by which each reset has acted on the export
   int reset_release [$];
   int reset_low_since [3] = '{0, 0, 0};       // core, half, quarter
   bit reset_low [3] = '{1'b1, 1'b1, 1'b1};
@@ -500,6 +518,14 @@
         last_target[core] = group.target;
       end
 
+      PLAIN: begin
+        group.valid = 1'b1;
+        group.pc = unique_pc(core, 14'h3c7);
+        group.ctx = 16'h5a5a;
+        group.br_valid = 2'b00;
+        group.excp = 1'b0;
+      end
+
       DIRECTED: begin
         if (directed[core].size() == 0) begin
           traffic[core] = OFF;
@@ -755,12 +781,16 @@
 
   task automatic set_trace(bit on);
     write_register(CTRL, {31'b0, on});
+    trace_written(on);
+  endtask
+
+  function automatic void trace_written(bit on);
     trace_on = on;
     if (!on)
       disable_at.push_back(write_accepted_at);
     add_segment(write_accepted_at, UNCERTAIN);
     add_segment(write_accepted_at + SETTLE, on ? ENABLED : DISABLED);
-  endtask
+  endfunction
 
   // DRAINING must stay high until phy_valid has been low for 3 clk_half
   // cycles. When a beat edge brings phy_valid low, STATUS is read at once,
@@ -1195,6 +1225,15 @@
     return count;
   endfunction
 
+  // whether a reset has acted by the beat launched at this clk_quarter edge
+  // and not by the one before
+  function automatic bit reset_acts_on(int launch);
+    foreach (reset_acted[index])
+      if (reset_acted[index] == launch)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic bit any_reset_settled();
     for (int domain = 0; domain < 3; domain++)
       if (reset_low[domain] && cycle - reset_low_since[domain] >= SETTLE)
@@ -1211,9 +1250,14 @@
       lane[3] = phy_lane3;
       beats++;
       // A domain reset makes the export drop a part record, so the words
-      // of one already on the lanes are dropped too.
-      if (any_reset_settled())
+      // of one already on the lanes are dropped too. From the beat that the
+      // reset has acted on, each core's next record must carry the overflow
+      // flag, however short the reset was.
+      if (any_reset_settled() || reset_acts_on(cycle - 3))
         words.delete();
+      if (reset_acts_on(cycle - 3))
+        for (int core = 0; core < CORES; core++)
+          expect_flag[core] = 1'b1;
       if ($isunknown(phy_valid)) begin
         fail($sformatf("phy_valid is %b", phy_valid));
       end else begin
@@ -1295,8 +1339,26 @@
     half_post();
   endtask
 
+  // The pin is first sampled at the domain's next edge, and the
+  // synchronizer output rises one edge of that clock later. Every domain,
+  // the export included, has taken the reset at the first clk_quarter edge
+  // after that (Resets), whatever the length of the pulse.
+  function automatic int reset_acted_by(int domain);
+    int period = (domain == 0) ? 1 : (domain == 1) ? 2 : 4;
+    int quarter_edge = cycle + 1 - next_edge_phase();
+    int sampled = cycle + 1;
+    int acted;
+    while ((sampled - quarter_edge) % period != 0)
+      sampled++;
+    acted = sampled + period + 1;
+    while ((acted - quarter_edge) % 4 != 0)
+      acted++;
+    return acted;
+  endfunction
+
   function automatic void start_reset(int domain);
     int asserted = cycle + 1;
+    reset_acted.push_back(reset_acted_by(domain));
     case (domain)
       0: rst_core_n = 1'b0;
       1: rst_half_n = 1'b0;
@@ -1324,8 +1386,6 @@
     end
     add_segment(released, UNCERTAIN);
     add_segment(released + SETTLE, trace_on ? ENABLED : DISABLED);
-    for (int core = 0; core < CORES; core++)
-      expect_flag[core] = 1'b1;
   endfunction
 
   // STREAM CHECKS
@@ -1378,6 +1438,19 @@
     spilled[core][index] |= item.carried;
   endfunction
 
+  // Resets: nothing written before a reset leaves on the lanes once the
+  // reset has acted, so no packet of a group retired before the pin fell
+  // may be completed by the beat of the acting clk_quarter edge or a later one.
+  function automatic void check_after_reset(int core, int index, event_t item);
+    foreach (reset_assert[number])
+      if (groups[core][index].retire < reset_assert[number] && item.cycle >= reset_acted[number] + 3) begin
+        fail($sformatf("core %0d: %s of group %0d retired at %0d left at lane cycle %0d, after the reset from edge %0d had acted at %0d",
+                       core, describe(item), index, groups[core][index].retire, item.cycle, reset_assert[number],
+                       reset_acted[number]));
+        return;
+      end
+  endfunction
+
   function automatic void check_core(int core);
     int next_group = 0;
     int current = -1;
@@ -1459,6 +1532,7 @@
               regular = 1'b0;
             end
           end
+          check_after_reset(core, found, item);
           if (groups[core][found].ctx !== item.ctx)
             fail($sformatf("core %0d: sync of group %0d has ctx 0x%04h, expected 0x%04h",
                            core, found, item.ctx, groups[core][found].ctx));
@@ -1551,6 +1625,7 @@
             timestamp_due = 1'b0;
           end
           group = groups[core][current];
+          check_after_reset(core, current, item);
           kind = (position < atom_count(group)) ? ATOM : address_kind(group);
           if (item.kind != kind
               || (kind == ATOM && item.value[0] != atom_value(group, position))
@@ -1643,13 +1718,14 @@
 
   // A trigger still held when trace is disabled is cleared. It was held
   // until then if no group of the core was traced between the request and
-  // the first disable after it.
+  // the first disable after it. The group retired 1 clk_core cycle after
+  // the edge that accepts the disable is still traced.
   function automatic bit trigger_cleared(int core, int burst);
     foreach (disable_at[number])
       if (disable_at[number] > trigger_first[burst]) begin
         for (int index = 0; index < traced[core].size(); index++)
           if (groups[core][traced[core][index]].retire >= trigger_first[burst] - 4
-              && groups[core][traced[core][index]].retire <= disable_at[number])
+              && groups[core][traced[core][index]].retire <= disable_at[number] + 1)
             return 1'b0;
         return 1'b1;
       end
@@ -1702,6 +1778,75 @@
     end
   endfunction
 
+  // CAPTURE START AND STOP
+  // Interface, Registers: every core starts capture with the group retired
+  // 2 clk_core cycles after the clk_half edge that accepts a write setting
+  // TRACE_EN, whether its slice clock was running or gated. After a write
+  // that clears it, the first group not traced is likewise the one retired
+  // 2 cycles after that edge. The cores named retire a group in every cycle
+  // around the write, each with an event where trace stops.
+
+  int capture_edge [$];                       // clk_half edge that accepted the write
+  bit capture_on [$];
+  logic [3:0] capture_cores [$];
+
+  // With at_once the write starts in the clk_half cycle in which the last
+  // response was taken, so that it fires 6 clk_core cycles after that write.
+  task automatic set_trace_timed(bit on, logic [3:0] cores, bit at_once);
+    if (at_once) begin
+      logic [1:0] response;
+      write_from_here(CTRL, {31'b0, on}, 4'hf, response);
+      if (response !== OKAY)
+        fail($sformatf("write 0x%03h: response %b", CTRL, response));
+      trace_written(on);
+    end else begin
+      set_trace(on);
+    end
+    capture_edge.push_back(write_accepted_at);
+    capture_on.push_back(on);
+    capture_cores.push_back(cores);
+  endtask
+
+  function automatic void check_capture_timing();
+    foreach (capture_edge[number]) begin
+      int accepted = capture_edge[number];
+      bit on = capture_on[number];
+      int expected = on ? accepted + 2 : accepted + 1;
+      string which = on ? "first" : "last";
+      string write = on ? "sets" : "clears";
+      for (int core = 0; core < CORES; core++) begin
+        int seen = -1;
+        bit missing = 1'b0;
+        if (!capture_cores[number][core])
+          continue;
+        for (int offset = 1; offset <= 2; offset++) begin
+          bit found = 1'b0;
+          foreach (groups[core][index])
+            if (groups[core][index].retire == accepted + offset && (on || event_count(groups[core][index]) > 0))
+              found = 1'b1;
+          missing |= !found;
+        end
+        if (missing) begin
+          fail($sformatf("core %0d: no group retired 1 and 2 cycles after the write at %0d that %s TRACE_EN",
+                         core, accepted, write));
+          continue;
+        end
+        foreach (traced[core][place]) begin
+          int retire = groups[core][traced[core][place]].retire;
+          if (on && retire >= accepted - 2) begin
+            seen = retire;
+            break;
+          end
+          if (!on && retire <= accepted + 4)
+            seen = retire;
+        end
+        if (seen != expected)
+          fail($sformatf("core %0d: the %s group traced at the write accepted at %0d that %s TRACE_EN retired at %0d, expected %0d",
+                         core, which, accepted, write, seen, expected));
+      end
+    end
+  endfunction
+
   function automatic void check_flushes();
     int previous = -1;
     foreach (flush_done[index]) begin
@@ -1853,7 +1998,7 @@
       lane[1] = phy_lane1;
       lane[2] = phy_lane2;
       lane[3] = phy_lane3;
-      if (any_reset_settled()) begin
+      if (any_reset_settled() || reset_acts_on(cycle - 3)) begin
         flush_words.delete();
         flush_word_edge.delete();
       end
@@ -3219,17 +3364,32 @@
       access_into_half_reset(2, 32'h0000_0062);
       start_trace();
       wait_cycles(200);
+      one_edge_half_resets();
     end
 
-    // a short clk_core reset with every FIFO clock gated
+    // short clk_core resets with every FIFO clock gated
     if (domain == 2) begin
-      short_core_reset_while_gated();
+      short_core_reset_while_gated(2);
       start_trace();
+      traffic_on(300);
       wait_cycles(300);
+      short_core_reset_while_gated(1);
+      start_trace();
+      short_core_resets_gated();
     end
 
-    if (domain == 0)
+    if (domain == 0) begin
       test_publish_resets();
+      short_core_resets_in_traffic();
+    end
+
+    // capture restart, a clk_core pulse from each phase and a clk_quarter
+    // pulse released in each phase
+    for (int phase = 0; phase < 4; phase++)
+      if (domain == 0)
+        restart_after_reset(0, phase, phase + 1);
+      else if (domain == 2)
+        restart_after_reset(2, 0, phase + 4);
   endtask
 
   task automatic test_enable();
@@ -3278,7 +3438,7 @@
     for (int core = 0; core < CORES; core++)
       traffic[core] = HEAVY;
     wait_cycles(400);
-    set_trace(1'b0);
+    set_trace_timed(1'b0, 4'hf, 1'b0);
     read_register(STATUS, status);
     if (status[0] !== 1'b0 || status[1] !== 1'b1)
       fail($sformatf("STATUS 0x%08h just after trace disable with records queued, expected DRAINING", status));
@@ -3286,16 +3446,16 @@
     pulse_trigger(1, 0, 0);
     pulse_flush(1);
     wait_cycles(40);
-    set_trace(1'b1);
+    set_trace_timed(1'b1, 4'hf, 1'b0);
     wait_cycles(300);
-    set_trace(1'b0);
+    set_trace_timed(1'b0, 4'hf, 1'b0);
     wait_idle(20000);
     wait_cycles(100);
     pulse_trigger(1, 0, 0);
     wait_cycles(100);
     pulse_flush(1);
     wait_flush_done(400);
-    set_trace(1'b1);
+    set_trace_timed(1'b1, 4'hf, 1'b0);
     even_starts.push_back(write_accepted_at);
     wait_cycles(300);
     for (int core = 0; core < CORES; core++)
@@ -3350,6 +3510,36 @@
     write_register(CLOSE_CYCLES, 32'h10);
     compression_cases();
     trigger_held_over_disable();
+    capture_with_mixed_gates();
+  endtask
+
+  // Cores 0 and 1 retire an indirect branch in every cycle, so their slices
+  // still write bytes when trace is set again right after a clear, while
+  // cores 2 and 3 retire groups with no branch, whose slice clocks have
+  // gated off by then. With no periodic sync due, the first group traced
+  // on each core is the one that carries the sync. Then all four slices
+  // run through a clear and a set.
+  task automatic capture_with_mixed_gates();
+    write_register(SYNC_PERIOD, 32'hffff);
+    traffic[0] = HEAVY;
+    traffic[1] = HEAVY;
+    traffic[2] = PLAIN;
+    traffic[3] = PLAIN;
+    start_trace();
+    wait_cycles(60);
+    set_trace_timed(1'b0, 4'b0011, 1'b0);
+    set_trace_timed(1'b1, 4'b1111, 1'b1);
+    wait_cycles(60);
+    traffic[2] = HEAVY;
+    traffic[3] = HEAVY;
+    wait_cycles(40);
+    set_trace_timed(1'b0, 4'b1111, 1'b0);
+    set_trace_timed(1'b1, 4'b1111, 1'b1);
+    wait_cycles(40);
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = OFF;
+    wait_cycles(60);
+    set_trace(1'b0);
   endtask
 
   // SYNC, COMPRESSION AND RETIRE BUS CASES
@@ -3810,7 +4000,7 @@
       lane[1] = phy_lane1;
       lane[2] = phy_lane2;
       lane[3] = phy_lane3;
-      if (any_reset_settled())
+      if (any_reset_settled() || reset_acts_on(cycle - 3))
         sized_words.delete();
       if (!$isunknown(phy_valid)) begin
         for (int index = 0; index < 4; index++)
@@ -4086,7 +4276,9 @@
   // cycle before a clk_half edge and is held for two cycles, so the
   // synchronized reset neither rises nor falls on a clk_half edge, where a
   // zero-delay simulation would let the clk_half registers see its new value.
-  task automatic short_core_reset_while_gated();
+  // With one cycle the pin falls right after a clk_half edge, so that no
+  // clk_half edge samples the synchronized reset at all.
+  task automatic short_core_reset_while_gated(int length);
     for (int core = 0; core < CORES; core++)
       traffic[core] = OFF;
     wait_cycles(60);
@@ -4094,20 +4286,176 @@
     wait_idle(40000);
     wait_cycles(100);
     lanes_quiet = 1'b1;
-    half_pre();
-    rst_core_n = 1'b0;
-    reset_low[0] = 1'b1;
-    reset_low_since[0] = cycle;
-    reset_assert.push_back(cycle + 1);
-    add_segment(cycle + 1, UNCERTAIN);
-    add_segment(cycle + 5, DISABLED);
-    wait_cycles(2);
+    if (length == 1)
+      half_post();
+    else
+      half_pre();
+    start_reset(0);
+    wait_cycles(length);
     release_reset(0);
     wait_cycles(400);
     lanes_quiet = 1'b0;
     expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
   endtask
 
+  // SHORT DOMAIN RESETS
+  // Resets: every pulse on a domain reset pin that its synchronizer samples
+  // is a whole reset of the domain, whatever its length and phase. The pin
+  // falls at the falling edge before a rising clk_core edge of the given
+  // phase and stays low across length rising edges.
+
+  task automatic short_reset(int domain, int phase, int length);
+    wait_edge_phase(phase);
+    $display("short reset of domain %0d: pin low across edges %0d to %0d, the first of phase %0d, acting by %0d",
+             domain, cycle + 1, cycle + length, phase, reset_acted_by(domain));
+    start_reset(domain);
+    wait_cycles(length);
+    release_reset(domain);
+  endtask
+
+  // clk_core pulses of 1 to 4 cycles in each phase against the clk_half and
+  // clk_quarter edges, while every FIFO holds records and its read clock
+  // runs. Each core's first record after each reset must carry the
+  // overflow flag, and no record from before it may follow.
+  task automatic short_core_resets_in_traffic();
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = HEAVY;
+    wait_cycles(150);
+    for (int length = 1; length <= 4; length++)
+      for (int phase = 0; phase < 4; phase++) begin
+        short_reset(0, phase, length);
+        wait_cycles(120);
+      end
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = OFF;
+  endtask
+
+  // The same pulses with trace enabled, the FIFOs drained by a flush and
+  // their read clocks gated, after a few records have moved the pointers.
+  // No group retires until the next round, so the lanes must stay quiet.
+  task automatic short_core_resets_gated();
+    for (int length = 1; length <= 4; length++)
+      for (int phase = 0; phase < 4; phase++) begin
+        traffic_on(400);
+        wait_cycles(16);
+        for (int core = 0; core < CORES; core++)
+          traffic[core] = OFF;
+        wait_cycles(12);
+        pulse_flush(1);
+        wait_flush_done(400);
+        wait_cycles(24);
+        lanes_quiet = 1'b1;
+        short_reset(0, phase, length);
+        wait_cycles(48);
+        lanes_quiet = 1'b0;
+      end
+  endtask
+
+  // CAPTURE RESTART AFTER A DOMAIN RESET
+  // Resets: with TRACE_EN still set, the first group traced after a reset is
+  // the one registered at the second clk_core edge at which rst_any is low.
+  // A clk_core reset is released at the second edge that sees rst_core_n
+  // high and rst_any three edges later, so the group is registered 6 edges
+  // after the first edge that sees the pin high. A clk_quarter reset and
+  // rst_any are released at the second clk_quarter edge that sees
+  // rst_quarter_n high, and the group is registered 2 clk_core edges after
+  // it. Every core retires a group in every cycle, so its first sync after
+  // the reset names that group.
+
+  int restart_from [$];                       // first edge that sees the pin high
+  int restart_expected [$];                   // retire cycle of the first group traced after it
+
+  task automatic restart_after_reset(int domain, int phase, int length);
+    int first_high;
+    int expected;
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = PLAIN;
+    wait_cycles(24);
+    short_reset(domain, phase, length);
+    first_high = reset_release[reset_release.size() - 1];
+    if (domain == 0) begin
+      expected = first_high + 6;
+    end else begin
+      // the release edge has phase (phase + length) % 4
+      expected = first_high + (4 - (phase + length) % 4) % 4 + 6;
+    end
+    restart_from.push_back(first_high);
+    restart_expected.push_back(expected);
+    wait_cycles(2 * SETTLE);
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = OFF;
+  endtask
+
+  function automatic void check_restarts();
+    foreach (restart_from[number]) begin
+      int from = restart_from[number];
+      int expected = restart_expected[number];
+      for (int core = 0; core < CORES; core++) begin
+        int seen = -1;
+        int retired = 0;
+        foreach (groups[core][index])
+          if (groups[core][index].retire >= from && groups[core][index].retire <= expected + 1)
+            retired++;
+        if (retired != expected + 2 - from) begin
+          fail($sformatf("core %0d: %0d groups retired from %0d to %0d around the restart, expected one in each cycle",
+                         core, retired, from, expected + 1));
+          continue;
+        end
+        foreach (traced[core][place])
+          if (groups[core][traced[core][place]].retire >= from) begin
+            seen = groups[core][traced[core][place]].retire;
+            break;
+          end
+        if (seen != expected)
+          fail($sformatf("core %0d: the first group traced after the reset released at edge %0d retired at %0d, expected %0d",
+                         core, from, seen, expected));
+      end
+    end
+  endfunction
+
+  // CLK_HALF RESETS SAMPLED BY ONE EDGE
+  // rst_half_n is low across exactly one clk_half edge, on a clk_quarter
+  // edge or between two, for one clk_core cycle or for two ending on that
+  // edge. Each follows a single flush that has been answered, so no
+  // sb_flush_done may come after it (interface, sb_flush_done). With
+  // traffic the FIFOs and the export hold records, which must not leave
+  // after the reset. Without it every read clock is gated and the lanes
+  // must stay quiet.
+  task automatic one_edge_half_resets();
+    for (int variant = 0; variant < 6; variant++) begin
+      int phase = (variant % 2 == 0) ? 0 : 2;
+      int length = (variant >= 2 && variant < 4) ? 2 : 1;
+      bit loaded = variant < 4;
+      int answered;
+      start_trace();
+      traffic_on(100);
+      wait_cycles(20);
+      if (!loaded)
+        for (int core = 0; core < CORES; core++)
+          traffic[core] = OFF;
+      pulse_flush(1);
+      wait_flush_done(400);
+      if (loaded) begin
+        for (int core = 0; core < CORES; core++)
+          traffic[core] = HEAVY;
+        wait_cycles(80);
+      end else begin
+        wait_cycles(24);
+        lanes_quiet = 1'b1;
+      end
+      answered = flush_done.size();
+      short_reset(1, (phase + 4 - (length - 1)) % 4, length);
+      wait_cycles(160);
+      lanes_quiet = 1'b0;
+      if (flush_done.size() != answered)
+        fail($sformatf("sb_flush_done at %0d after a clk_half reset sampled at one edge (rst_half_n low from edge %0d), with no flush request since the one answered at %0d",
+                       flush_done[answered], reset_assert[reset_assert.size() - 1], flush_done[answered - 1]));
+    end
+    for (int core = 0; core < CORES; core++)
+      traffic[core] = OFF;
+    start_trace();
+  endtask
+
   // SHIFT MODE
 
   // AXI transfers on scan_clk, driven and sampled at its falling edge
@@ -4370,6 +4718,7 @@
     check_flushes();
     if (test_name == "enable") begin
       check_even_starts();
+      check_capture_timing();
       if (even_starts.size() == 0)
         fail("no enable from idle was checked for an even start");
     end
@@ -4388,6 +4737,9 @@
           fail($sformatf("core %0d: no trigger right after an overflow sync group with a 6-byte address", core));
       end
     check_flush_bounds();
+    check_restarts();
+    if ((test_name == "reset_core" || test_name == "reset_quarter") && restart_from.size() == 0)
+      fail("no capture restart after a reset was checked");
 
     if (errors == 0) begin
       $display("BENCH PASS");
