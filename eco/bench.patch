--- a/tb/centaurus_te_tb.sv
+++ b/tb/centaurus_te_tb.sv
@@ -370,6 +370,8 @@
   logic [47:0] last_target [CORES];
   logic [47:0] page [CORES];
   int countdown [CORES] = '{0, 0, 0, 0};
+  int gap_from [CORES] = '{-1, -1, -1, -1};     // retire cycles with no group, whatever the traffic
+  int gap_to [CORES] = '{-1, -1, -1, -1};
   group_t groups [CORES][$];
   group_t directed [CORES][$];
 
@@ -397,6 +399,8 @@
     group.excp = noise[9];
     group.target = 48'(random64(core));
     group.delay = 0;
+    if (cycle + 1 >= gap_from[core] && cycle + 1 <= gap_to[core])
+      return group;
 
     case (traffic[core])
       RANDOM: begin
@@ -599,8 +603,14 @@
 
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
-    int waited = 0;
     half_post();
+    write_from_here(address, data, strobe, response);
+  endtask
+
+  // Starts a write in the clk_half cycle the caller stands in.
+  task automatic write_from_here(input logic [11:0] address, input logic [31:0] data,
+                                 input logic [3:0] strobe, output logic [1:0] response);
+    int waited = 0;
     axi_awvalid = 1'b1;
     axi_awaddr = address;
     axi_wvalid = 1'b1;
@@ -794,9 +804,24 @@
   logic rvalid_held;
   logic [31:0] rdata_held;
   logic [1:0] rresp_held;
+  int read_hold = 0;                          // clk_half cycles axi_arready must stay low
+
+  function automatic bit lost_register(logic [11:0] address);
+    return address[11:2] >= 10'(LOST0 >> 2) && address[11:2] <= 10'((LOST0 >> 2) + 3);
+  endfunction
 
   always @(negedge clk_core) begin
     if (clk_half_out === 1'b0 && divider_running_at >= 0 && cycle > divider_running_at) begin
+      if (read_hold > 0 && !reset_low[1]) begin
+        if (axi_arready !== 1'b0)
+          fail("axi_arready high in the two clk_half cycles after a LOSTn write");
+        read_hold--;
+      end
+      if (reset_low[1])
+        read_hold = 0;
+      else if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1
+               && lost_register(axi_awaddr))
+        read_hold = 2;
       if (reset_low[1] && cycle - reset_low_since[1] >= 8) begin
         if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
           fail("an AXI ready is high while clk_half is in reset");
@@ -1239,9 +1264,14 @@
   // number of core cycles. The release falls in the middle of a clk_half
   // cycle, so the first clk_half edge after it is a full cycle away.
   task automatic assert_reset(int domain, int length);
-    int asserted;
     half_post();
-    asserted = cycle + 1;
+    start_reset(domain);
+    wait_cycles(length - 1);
+    half_post();
+  endtask
+
+  function automatic void start_reset(int domain);
+    int asserted = cycle + 1;
     case (domain)
       0: rst_core_n = 1'b0;
       1: rst_half_n = 1'b0;
@@ -1252,9 +1282,7 @@
     reset_assert.push_back(asserted);
     add_segment(asserted, UNCERTAIN);
     add_segment(asserted + 4, DISABLED);
-    wait_cycles(length - 1);
-    half_post();
-  endtask
+  endfunction
 
   function automatic void release_reset(int domain);
     int released = cycle + 1;
@@ -1294,6 +1322,7 @@
   int latency_from = -1;
   int latency_to = -1;
   int latency_worst = 0;
+  int even_starts [$];                        // enables from idle with a group on every bus in every cycle
 
   function automatic string describe(event_t item);
     case (item.kind)
@@ -1618,6 +1647,36 @@
     return 1'b0;
   endfunction
 
+  // Every slice samples TRACE_EN on the same clk_core edge, whether its
+  // clock was gated or not, so after an enable from idle the four streams
+  // must begin with groups retired in the same cycle.
+  function automatic void check_even_starts();
+    foreach (even_starts[number]) begin
+      int start = even_starts[number];
+      int first [CORES];
+      for (int core = 0; core < CORES; core++) begin
+        int retired = 0;
+        first[core] = -1;
+        for (int index = 0; index < groups[core].size(); index++)
+          if (groups[core][index].retire >= start && groups[core][index].retire < start + SETTLE)
+            retired++;
+        if (retired != SETTLE)
+          fail($sformatf("core %0d: %0d groups in the %0d cycles after the enable at %0d, expected one in each",
+                         core, retired, SETTLE, start));
+        for (int place = 0; place < traced[core].size(); place++)
+          if (groups[core][traced[core][place]].retire >= start) begin
+            first[core] = groups[core][traced[core][place]].retire;
+            break;
+          end
+        if (first[core] < 0 || first[core] >= start + SETTLE)
+          fail($sformatf("core %0d: no group traced within %0d cycles of the enable at %0d", core, SETTLE, start));
+        else if (first[core] != first[0])
+          fail($sformatf("core %0d: the first group traced after the enable at %0d retired at %0d, core 0's at %0d",
+                         core, start, first[core], first[0]));
+      end
+    end
+  endfunction
+
   function automatic void check_flushes();
     int previous = -1;
     foreach (flush_done[index]) begin
@@ -1790,6 +1849,260 @@
     end
   endfunction
 
+  // LOSS COUNTS
+
+  longint lost_taken [CORES] = '{0, 0, 0, 0};  // subtracted by the bench's own LOSTn writes
+  int write_backs [CORES] = '{0, 0, 0, 0};
+  int landing_checks [CORES] = '{0, 0, 0, 0};
+  bit write_backs_running = 1'b0;
+
+  function automatic logic [11:0] lost_address(int core);
+    return LOST0 + 12'(4 * core);
+  endfunction
+
+  function automatic logic [31:0] strobe_bits(logic [3:0] strobe);
+    logic [31:0] bits;
+    for (int index = 0; index < 4; index++)
+      bits[8 * index +: 8] = {8{strobe[index]}};
+    return bits;
+  endfunction
+
+  function automatic bit every_cycle_dropped(logic [31:0] first, logic [31:0] second, int cycles);
+    return longint'(second) - longint'(first) == longint'(cycles);
+  endfunction
+
+  // Starts a write in the clk_half cycle the caller stands in and a read of
+  // the same register in the cycle in which axi_awready is high, which is
+  // the next one unless a reset holds the write back.
+  task automatic write_and_read_from_here(input logic [11:0] address, input logic [31:0] data,
+                                          input logic [3:0] strobe, output logic [31:0] value);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    fork
+      write_from_here(address, data, strobe, write_response);
+      begin
+        int waited = 0;
+        do begin
+          half_post();
+          waited++;
+        end while (axi_awready !== 1'b1 && waited < 200);
+        read_from_here(address, value, read_response);
+      end
+    join
+    if (write_response !== OKAY || read_response !== OKAY)
+      fail($sformatf("write and read of 0x%03h one clk_half cycle apart: responses %b and %b",
+                     address, write_response, read_response));
+    if (read_accepted_at <= write_accepted_at)
+      fail($sformatf("read of 0x%03h accepted at %0d, not after the write accepted at %0d",
+                     address, read_accepted_at, write_accepted_at));
+  endtask
+
+  // No drop may move the count here, so the read behind the write sees
+  // exactly the count less the strobed value, or 0.
+  task automatic read_behind_write(int core, logic [31:0] data, logic [3:0] strobe, string gate);
+    logic [31:0] count;
+    logic [31:0] value;
+    logic [31:0] taken;
+    read_register(lost_address(core), count);
+    taken = data & strobe_bits(strobe);
+    if (taken > count)
+      taken = count;
+    half_post();
+    write_and_read_from_here(lost_address(core), data, strobe, value);
+    if (value !== count - taken)
+      fail($sformatf("core %0d: LOST of %0d less 0x%08h (strobes %b) reads %0d right behind the write with the slice clock %s, expected %0d",
+                     core, count, data, strobe, value, gate, count - taken));
+    lost_taken[core] += taken;
+  endtask
+
+  // Back to back, two LOSTn writes load the one value register in turn, so
+  // each slice must have taken its own value before the next write.
+  task automatic writes_in_turn(int first, int second, logic [31:0] first_value, logic [31:0] second_value);
+    logic [31:0] count [2];
+    logic [31:0] taken [2];
+    read_register(lost_address(first), count[0]);
+    read_register(lost_address(second), count[1]);
+    taken[0] = (first_value > count[0]) ? count[0] : first_value;
+    taken[1] = (second_value > count[1]) ? count[1] : second_value;
+    write_register(lost_address(first), first_value);
+    write_register(lost_address(second), second_value);
+    expect_register(lost_address(first), count[0] - taken[0], 32'hffff_ffff);
+    expect_register(lost_address(second), count[1] - taken[1], 32'hffff_ffff);
+    lost_taken[first] += taken[0];
+    lost_taken[second] += taken[1];
+  endtask
+
+  // Presents a write to LOSTn and asserts rst_half_n just before the
+  // clk_half edge at which it fires, so that the reset reaches the register
+  // block while the value is on its way to the slice. The reset drops the
+  // response.
+  task automatic write_into_half_reset(logic [11:0] address, logic [31:0] data);
+    int waited = 0;
+    half_post();
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = 4'hf;
+    do begin
+      half_pre();
+      waited++;
+    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 20);
+    if (axi_awready !== 1'b1 || axi_wready !== 1'b1)
+      fail($sformatf("write 0x%03h before rst_half_n not accepted", address));
+    start_reset(1);
+    half_post();
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+  endtask
+
+  // Rounds on each core in turn while the FIFOs overflow: two reads, a
+  // write-back of the second, two more reads. In a loss run the count rises
+  // by one every clk_core cycle. Where the reads before and after the
+  // write-back show that rate, the read after it must equal the cycles since
+  // the read that was written back, which includes the drop in the cycle in
+  // which the subtraction landed.
+  task automatic write_back_rounds();
+    int core = 0;
+    while (write_backs_running) begin
+      logic [31:0] value [4];
+      int sampled [4];
+      for (int step = 0; step < 4; step++) begin
+        read_register(lost_address(core), value[step]);
+        sampled[step] = read_accepted_at;
+        if (step == 1) begin
+          write_register(lost_address(core), value[1]);
+          lost_taken[core] += value[1];
+          write_backs[core]++;
+        end
+      end
+      if (every_cycle_dropped(value[0], value[1], sampled[1] - sampled[0])
+          && every_cycle_dropped(value[2], value[3], sampled[3] - sampled[2])) begin
+        landing_checks[core]++;
+        if (value[2] !== 32'(sampled[2] - sampled[1]))
+          fail($sformatf("core %0d: LOST reads %0d after the write-back of %0d in a loss run, expected %0d drops",
+                         core, value[2], value[1], sampled[2] - sampled[1]));
+      end
+      core = (core + 1) % CORES;
+    end
+  endtask
+
+  // CARRY ROUNDS
+
+  int landing_delay = -1;                     // clk_core cycles from a read's sample to the landing
+  int carry_rounds_done [CORES] = '{0, 0, 0, 0};
+
+  // Reads LOSTn in pairs until a pair with no drop is followed by one with
+  // a drop in every cycle, which marks the start of a loss run.
+  task automatic wait_loss_run(int core);
+    logic [31:0] first;
+    logic [31:0] second;
+    int first_at;
+    int started = cycle;
+    bit quiet = 1'b0;
+    forever begin
+      read_register(lost_address(core), first);
+      first_at = read_accepted_at;
+      read_register(lost_address(core), second);
+      if (every_cycle_dropped(first, second, read_accepted_at - first_at)) begin
+        if (quiet)
+          break;
+      end else if (second == first) begin
+        quiet = 1'b1;
+      end
+      if (cycle - started > 6000) begin
+        fail($sformatf("core %0d: no loss run began within 6000 cycles", core));
+        break;
+      end
+    end
+  endtask
+
+  // One round inside a loss run: two reads, a write of the second read plus
+  // an amount (or of the amount alone), two more reads. The retire bus of
+  // the core carries no group for gap_cycles cycles from gap_start cycles
+  // after the second read returns.
+  task automatic loss_run_round(int core, bit relative, longint amount, int gap_start, int gap_cycles,
+                                output logic [31:0] value [4], output int sampled [4],
+                                output logic [31:0] written);
+    for (int step = 0; step < 4; step++) begin
+      read_register(lost_address(core), value[step]);
+      sampled[step] = read_accepted_at;
+      if (step == 1) begin
+        written = relative ? 32'(longint'(value[1]) + amount) : 32'(amount);
+        if (gap_cycles > 0) begin
+          gap_from[core] = cycle + 2 + gap_start;
+          gap_to[core] = cycle + 1 + gap_start + gap_cycles;
+        end
+        write_register(lost_address(core), written);
+        write_backs[core]++;
+        carry_rounds_done[core]++;
+      end
+    end
+    if (!every_cycle_dropped(value[0], value[1], sampled[1] - sampled[0])
+        || !every_cycle_dropped(value[2], value[3], sampled[3] - sampled[2]))
+      fail($sformatf("core %0d: the loss run ended inside the round of the write of 0x%08h, so its subtraction is unknown",
+                     core, written));
+  endtask
+
+  // A write of more than the count leaves only the drop of the landing
+  // cycle, so the read after it tells when the write landed.
+  task automatic clamped_round(int core, bit relative, longint amount);
+    logic [31:0] value [4];
+    int sampled [4];
+    logic [31:0] written;
+    int delay;
+    loss_run_round(core, relative, amount, 0, 0, value, sampled, written);
+    delay = 1 + (sampled[2] - sampled[1]) - int'(value[2]);
+    if (landing_delay < 0 && delay >= 2 && delay <= 40)
+      landing_delay = delay;
+    if (delay != landing_delay)
+      fail($sformatf("core %0d: LOST of %0d less 0x%08h reads %0d, so the write landed %0d cycles after the read, expected %0d",
+                     core, value[1], written, value[2], delay, landing_delay));
+    lost_taken[core] += longint'(value[1]) + landing_delay - 1;
+  endtask
+
+  // A write of at most the count at the landing, so the read after it is
+  // the read before it less the write, plus every drop in between.
+  task automatic exact_round(int core, longint amount, int gap_start, int gap_cycles, string what);
+    logic [31:0] value [4];
+    int sampled [4];
+    logic [31:0] written;
+    longint expected;
+    loss_run_round(core, 1'b1, amount, gap_start, gap_cycles, value, sampled, written);
+    expected = longint'(value[1]) + (sampled[2] - sampled[1]) - gap_cycles - longint'(written);
+    if (longint'(value[2]) != expected)
+      fail($sformatf("core %0d: LOST of %0d less 0x%08h (%s) reads %0d, expected %0d",
+                     core, value[1], written, what, value[2], expected));
+    lost_taken[core] += longint'(written);
+  endtask
+
+  // Write-backs that leave lost_base at -1 and at 2**n - 1 or just below,
+  // so that the subtraction and the increments of the landing carry far.
+  task automatic carry_rounds(int core, longint clamped_value, bit clamped_relative);
+    logic [31:0] count;
+    int ones = 31;
+    wait_loss_run(core);
+
+    // lost_base of 2**n - 1 with drops at both edges, n as large as the count allows
+    read_register(lost_address(core), count);
+    while (ones > 6 && (longint'(1) << ones) > longint'(count) - 64)
+      ones--;
+    exact_round(core, landing_delay - 1 - (longint'(1) << ones), 0, 0, $sformatf("lost_base 2**%0d - 1", ones));
+
+    // one and two cycles without a drop swept across the sampling and
+    // request edges, so that each edge drops or not
+    for (int start = 0; start < 8; start++)
+      for (int cycles = 1; cycles <= 2; cycles++)
+        exact_round(core, landing_delay - 1 - (longint'(1) << (ones - 1)), start, cycles,
+                    $sformatf("lost_base 2**%0d - 1 and %0d cycles without a drop from %0d", ones - 1, cycles, start));
+    exact_round(core, landing_delay - 1 - (longint'(1) << (ones - 3)), 0, 0,
+                $sformatf("lost_base 2**%0d - 1", ones - 3));
+
+    // lost_base of -1, then more than the count
+    exact_round(core, landing_delay - 1, 0, 0, "lost_base -1");
+    clamped_round(core, clamped_relative, clamped_value);
+  endtask
+
   // TESTS
 
   string test_name = "random";
@@ -1892,27 +2205,52 @@
   endtask
 
   task automatic test_overflow();
-    logic [1:0] response;
-    for (int core = 0; core < CORES; core++)
-      write_register(LOST0 + 12'(4 * core), 32'h0);
     start_trace();
     for (int core = 0; core < CORES; core++)
       traffic[core] = FAR;
 
-    // flushes and triggers while the FIFOs fill and overflow
-    wait_cycles(1100);
-    pulse_trigger(1, 1, 1);
-    wait_cycles(300);
-    pulse_flush(1);
-    wait_cycles(300);
-    pulse_trigger(2, 1, 2);
-    wait_cycles(300);
-    pulse_flush(2);
-    wait_cycles(300);
-    pulse_trigger(1, 1, 1);
-    wait_cycles(300);
-    pulse_trigger(1, 1, 1);
-    wait_cycles(300);
+    // flushes, triggers and write-backs while the FIFOs fill and overflow
+    write_backs_running = 1'b1;
+    fork
+      write_back_rounds();
+      begin
+        wait_cycles(1100);
+        pulse_trigger(1, 1, 1);
+        wait_cycles(300);
+        pulse_flush(1);
+        wait_cycles(300);
+        pulse_trigger(2, 1, 2);
+        wait_cycles(300);
+        pulse_flush(2);
+        wait_cycles(300);
+        pulse_trigger(1, 1, 1);
+        wait_cycles(300);
+        pulse_trigger(1, 1, 1);
+        wait_cycles(300);
+        write_backs_running = 1'b0;
+      end
+    join
+
+    // A write of more than the count at the start of a loss run tells when
+    // writes land. Then, without write-backs, every count passes 4095, so
+    // the increment carries into bit 12.
+    wait_loss_run(0);
+    clamped_round(0, 1'b0, 32'hffff_ffff);
+    wait_cycles(5000);
+
+    // carry rounds
+    carry_rounds(0, 32'h0100_0000, 1'b1);
+    carry_rounds(1, 32'h0001_0000, 1'b1);
+    carry_rounds(2, 32'h8000_0000, 1'b0);
+    carry_rounds(3, 32'h0000_0800, 1'b1);
+    $display("carry rounds: %0d, %0d, %0d and %0d, writes landing %0d cycles after the read",
+             carry_rounds_done[0], carry_rounds_done[1], carry_rounds_done[2], carry_rounds_done[3], landing_delay);
+    for (int core = 0; core < CORES; core++) begin
+      $display("core %0d: %0d write-backs under overload, %0d of them inside a loss run, %0d taken",
+               core, write_backs[core], landing_checks[core], lost_taken[core]);
+      if (landing_checks[core] < 2)
+        fail($sformatf("core %0d: only %0d write-backs landed inside a loss run", core, landing_checks[core]));
+    end
 
     // drain, then one core at a time into a loss with a record still open
     for (int core = 0; core < CORES; core++)
@@ -1932,16 +2270,27 @@
     for (int core = 0; core < CORES; core++)
       traffic[core] = OFF;
     wait_cycles(100);
+
+    // reads right behind LOSTn writes, slice clocks running and then gated
+    read_behind_write(0, 32'h0000_0101, 4'b1111, "running");
+    read_behind_write(1, 32'hffff_ff20, 4'b0001, "running");
+    read_behind_write(2, 32'h5a5a_025a, 4'b0010, "running");
+    read_behind_write(3, 32'hffff_ffff, 4'b0000, "running");
+    writes_in_turn(2, 3, 32'h0000_0031, 32'h0000_0205);
     set_trace(1'b0);
     wait_idle(40000);
     wait_cycles(100);
+    read_behind_write(0, 32'h0000_0007, 4'b1111, "gated");
+    read_behind_write(1, 32'ha5a5_0011, 4'b0011, "gated");
+    read_behind_write(2, 32'h5a5a_a05a, 4'b0010, "gated");
+    writes_in_turn(0, 1, 32'h0000_0102, 32'h0000_0013);
+    read_behind_write(3, 32'h8000_0000, 4'b1000, "gated");
+
     for (int core = 0; core < CORES; core++) begin
       logic [31:0] value;
-      read_register(LOST0 + 12'(4 * core), value);
-      lost_read[core] = int'(value);
+      read_register(lost_address(core), value);
+      lost_read[core] = int'(longint'(value) + lost_taken[core]);
     end
-    axi_write(LOST0 + 12'(4), 32'h1234, 4'b0000, response);
-    expect_register(LOST0 + 12'(4), 32'h0, 32'hffff_ffff);
   endtask
 
   // One core alone overflows its FIFO, so the funnel drains it at the full
@@ -1981,6 +2330,8 @@
   task automatic test_reset(int domain);
     logic [31:0] data;
     logic [1:0] response;
+    logic [31:0] held [CORES];
+    logic [31:0] part;
     write_register(SYNC_PERIOD, 32'h20);
     write_register(CLOSE_CYCLES, 32'h40);
     start_trace();
@@ -1996,19 +2347,51 @@
     if (domain == 1)
       start_trace();
     traffic_on(600);
+    for (int core = 1; core < CORES; core++)
+      traffic[core] = WIDE;
     wait_cycles(700);
 
-    // the reset alone in mid-traffic during a flush, and an access in the
-    // first cycle after it
+    // Cores 1 and 2 stop shortly before the reset, so that no drop moves
+    // their counts around the write-backs to them.
+    traffic[1] = OFF;
+    traffic[2] = OFF;
+    wait_cycles(20);
+    for (int core = 1; core <= 2; core++) begin
+      read_register(lost_address(core), held[core]);
+      if (held[core] == 0)
+        fail($sformatf("core %0d: no drop counted before the reset", core));
+    end
+    $display("LOST1 %0d and LOST2 %0d before the reset", held[1], held[2]);
+
+    // the reset alone in mid-traffic during a flush, a write-back to LOST1
+    // during it, and accesses in the first cycle after it
     pulse_flush(1);
-    assert_reset(domain, 24);
+    if (domain == 1) begin
+      write_into_half_reset(lost_address(1), held[1]);
+      wait_cycles(23);
+      half_post();
+    end else begin
+      assert_reset(domain, 24);
+      write_register(lost_address(1), held[1]);
+    end
     case (domain)
       0: begin
         for (int core = 0; core < CORES; core++)
           load[core] = 1000;
         release_reset(0);
-        wait_cycles(2);
-        traffic_on(600);
+        fork
+          begin
+            write_from_here(lost_address(2), held[2], 4'hf, response);
+            if (response !== OKAY)
+              fail("LOST2 write in the first cycle after rst_core_n not OKAY");
+          end
+          begin
+            wait_cycles(2);
+            traffic_on(600);
+            traffic[1] = OFF;
+            traffic[2] = OFF;
+          end
+        join
       end
       1: begin
         axi_arvalid = 1'b1;
@@ -2060,15 +2443,44 @@
       end
       default: begin
         release_reset(2);
-        quarter_pre();
-        quarter_pre();
-        if (phy_valid !== 4'b0000)
-          fail($sformatf("phy_valid %b on the first beat after rst_quarter_n", phy_valid));
+        fork
+          begin
+            write_from_here(lost_address(2), held[2], 4'hf, response);
+            if (response !== OKAY)
+              fail("LOST2 write in the first cycle after rst_quarter_n not OKAY");
+          end
+          begin
+            quarter_pre();
+            quarter_pre();
+            if (phy_valid !== 4'b0000)
+              fail($sformatf("phy_valid %b on the first beat after rst_quarter_n", phy_valid));
+          end
+        join
       end
     endcase
+
+    // A clk_core reset zeroes both counts. A clk_half reset may zero the
+    // value of the write in flight before the slice takes it, and leaves
+    // LOST2 alone. Otherwise both write-backs land.
+    wait_cycles(2 * SETTLE);
+    read_register(lost_address(1), data);
+    if (domain != 1 && data != 0)
+      fail($sformatf("core 1: LOST of %0d reads %0d after a write-back during the reset, expected 0", held[1], data));
+    else if (domain == 1 && data != 0 && data != held[1])
+      fail($sformatf("core 1: LOST of %0d reads %0d after a write-back in flight at rst_half_n, expected 0 or %0d",
+                     held[1], data, held[1]));
+    else if (domain == 1 && data == 0)
+      $display("core 1: the write-back in flight at rst_half_n landed");
+    else if (domain == 1)
+      $display("core 1: the write-back in flight at rst_half_n was dropped");
+    expect_register(lost_address(2), (domain == 1) ? held[2] : 32'h0, 32'hffff_ffff);
+    traffic[1] = RANDOM;
+    traffic[2] = RANDOM;
     wait_cycles(800);
 
-    // the reset alone while trace is off and the FIFOs are empty with their clocks gated
+    // The reset alone while trace is off and the FIFOs are empty with their
+    // clocks gated, and a LOST3 write with a read of it right behind in the
+    // first cycle after the reset. Only a clk_core reset zeroes the count.
     if (domain != 2) begin
       for (int core = 0; core < CORES; core++)
         traffic[core] = OFF;
@@ -2077,9 +2489,15 @@
       wait_idle(40000);
       traffic_on(600);
       wait_cycles(300);
+      read_register(lost_address(3), held[3]);
+      part = held[3] >> 1;
       lanes_quiet = 1'b1;
       assert_reset(domain, 24);
       release_reset(domain);
+      write_and_read_from_here(lost_address(3), part, 4'hf, data);
+      if (data !== ((domain == 0) ? 32'h0 : held[3] - part))
+        fail($sformatf("core 3: LOST of %0d reads %0d right behind a write of %0d in the first cycle after the reset, expected %0d",
+                       held[3], data, part, (domain == 0) ? 0 : held[3] - part));
       wait_cycles(400);
       lanes_quiet = 1'b0;
       expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
@@ -2152,6 +2570,7 @@
     pulse_flush(1);
     wait_flush_done(400);
     set_trace(1'b1);
+    even_starts.push_back(write_accepted_at);
     wait_cycles(300);
     for (int core = 0; core < CORES; core++)
       traffic[core] = OFF;
@@ -2239,7 +2658,7 @@
     for (int core = 0; core < CORES; core++)
       expect_register(LOST0 + 12'(4 * core), 32'h0, 32'hffff_ffff);
     read_register(ID, data);
-    if (data[31:8] !== 24'h5445_01 || !(data[7:0] inside {8'd12, 8'd16, 8'd20}))
+    if (data[31:8] !== 24'h5445_02 || !(data[7:0] inside {8'd12, 8'd16, 8'd20}))
       fail($sformatf("ID reads 0x%08h", data));
 
     // read and write
@@ -2336,10 +2755,19 @@
     expect_register(CLOSE_CYCLES, 32'h0000_0021, 32'hff);
     rready_delay = 0;
 
-    // LOST clears on any write, and trace works after all of this
+    // Every single-bit value is more than a count of 0, so each leaves 0.
+    for (int core = 0; core < CORES; core++)
+      for (int position = 0; position < 32; position++) begin
+        half_post();
+        write_and_read_from_here(lost_address(core), 32'h1 << position, 4'hf, data);
+        if (data !== 32'h0)
+          fail($sformatf("core %0d: LOST of 0 less 0x%08h reads 0x%08h", core, 32'h1 << position, data));
+      end
+    write_register(lost_address(2), 32'hffff_ffff);
+    expect_register(lost_address(2), 32'h0, 32'hffff_ffff);
+
+    // trace works after all of this
     write_register(CLOSE_CYCLES, 32'h0000_0008);
-    write_register(LOST0 + 12'(8), 32'hffff_ffff);
-    expect_register(LOST0 + 12'(8), 32'h0, 32'hffff_ffff);
     write_register(SYNC_PERIOD, 32'h10);
     start_trace();
     traffic_on(300);
@@ -2634,7 +3062,7 @@
     power_on();
     expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
     read_register(ID, id);
-    if (id[31:8] !== 24'h5445_01 || !(id[7:0] inside {8'd12, 8'd16, 8'd20})) begin
+    if (id[31:8] !== 24'h5445_02 || !(id[7:0] inside {8'd12, 8'd16, 8'd20})) begin
       fail($sformatf("ID reads 0x%08h, no record width to decode with", id));
     end else begin
       record_bytes = int'(id[7:0]);
@@ -2667,7 +3095,7 @@
       if (pending[core].size() != 0 && reset_assert.size() == 0)
         fail($sformatf("core %0d: %0d bytes of a part packet left at the end", core, pending[core].size()));
       if (lost_read[core] >= 0 && lost_read[core] != lost[core])
-        fail($sformatf("core %0d: LOST reads %0d, the stream shows %0d lost groups",
+        fail($sformatf("core %0d: LOST write-backs and the last read add up to %0d, the stream shows %0d lost groups",
                        core, lost_read[core], lost[core]));
       $display("core %0d: %0d groups, %0d traced, %0d events, %0d records, %0d lost",
                core, groups[core].size(), traced[core].size(), events[core].size(),
@@ -2683,6 +3111,11 @@
     if (words.size() != 0)
       fail($sformatf("%0d lane words of a part record left at the end", words.size()));
     check_flushes();
+    if (test_name == "enable") begin
+      check_even_starts();
+      if (even_starts.size() == 0)
+        fail("no enable from idle was checked for an even start");
+    end
     $display("drain tails checked: %0d", tail_checks);
     check_fifo_latency();
     if (test_name == "latency") begin
--- a/tb/loss_count_tb.sv
+++ b/tb/loss_count_tb.sv
@@ -0,0 +1,413 @@
+`timescale 1ns/1ps
+
+module loss_count_tb;
+
+  // CONSTANTS
+
+  localparam int CORES = 4;
+  localparam logic [11:0] CTRL = 12'h000;
+  localparam logic [11:0] LOST0 = 12'h010;
+  localparam logic [31:0] SATURATED = 32'hffff_ffff;
+  localparam logic [31:0] NEAR_SATURATED = 32'hffff_fff0;
+  localparam int WATCHDOG_CYCLES = 60000;
+
+  localparam logic [47:0] FAR_TARGET [2] = '{48'h1357_9bdf_2468, 48'heca8_6420_fdb9};
+
+  // PINS
+
+  int cycle = 0;
+  logic clk_core = 1'b0;
+  logic scan_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_half_n = 1'b0;
+  logic rst_quarter_n = 1'b0;
+  logic [15:0] scan_in = '0;
+  wire [15:0] scan_out;
+
+  logic rt_valid [CORES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  logic [47:0] rt_target [CORES];
+  logic [47:0] rt_pc [CORES];
+
+  wire [31:0] phy_lane0;
+  wire [31:0] phy_lane1;
+  wire [31:0] phy_lane2;
+  wire [31:0] phy_lane3;
+  wire [3:0] phy_valid;
+  wire clk_quarter_out;
+  wire clk_half_out;
+
+  logic axi_awvalid = 1'b0;
+  logic [11:0] axi_awaddr = '0;
+  logic axi_wvalid = 1'b0;
+  logic [31:0] axi_wdata = '0;
+  logic [3:0] axi_wstrb = '0;
+  logic axi_bready = 1'b0;
+  logic axi_arvalid = 1'b0;
+  logic [11:0] axi_araddr = '0;
+  logic axi_rready = 1'b0;
+  wire axi_awready;
+  wire axi_wready;
+  wire axi_bvalid;
+  wire [1:0] axi_bresp;
+  wire axi_arready;
+  wire axi_rvalid;
+  wire [31:0] axi_rdata;
+  wire [1:0] axi_rresp;
+  wire sb_flush_done;
+
+  // DESIGN
+
+  // Every group has an atom and an indirect branch to a target that differs
+  // from the last in all six bytes, several times what the lanes carry.
+  centaurus_te dut (
+    .clk_core(clk_core),
+    .scan_clk(scan_clk),
+    .rst_n(rst_n),
+    .rst_core_n(rst_core_n),
+    .rst_half_n(rst_half_n),
+    .rst_quarter_n(rst_quarter_n),
+    .scan_mode(1'b0),
+    .scan_en(1'b0),
+    .scan_in(scan_in),
+    .scan_out(scan_out),
+    .rt0_valid(rt_valid[0]),
+    .rt0_br_valid(2'b11),
+    .rt0_br_taken(2'b11),
+    .rt0_br_indirect(2'b10),
+    .rt0_excp(1'b0),
+    .rt0_target(rt_target[0]),
+    .rt0_pc(rt_pc[0]),
+    .rt0_ctx(16'h5a5a),
+    .rt1_valid(rt_valid[1]),
+    .rt1_br_valid(2'b11),
+    .rt1_br_taken(2'b11),
+    .rt1_br_indirect(2'b10),
+    .rt1_excp(1'b0),
+    .rt1_target(rt_target[1]),
+    .rt1_pc(rt_pc[1]),
+    .rt1_ctx(16'h5a5a),
+    .rt2_valid(rt_valid[2]),
+    .rt2_br_valid(2'b11),
+    .rt2_br_taken(2'b11),
+    .rt2_br_indirect(2'b10),
+    .rt2_excp(1'b0),
+    .rt2_target(rt_target[2]),
+    .rt2_pc(rt_pc[2]),
+    .rt2_ctx(16'h5a5a),
+    .rt3_valid(rt_valid[3]),
+    .rt3_br_valid(2'b11),
+    .rt3_br_taken(2'b11),
+    .rt3_br_indirect(2'b10),
+    .rt3_excp(1'b0),
+    .rt3_target(rt_target[3]),
+    .rt3_pc(rt_pc[3]),
+    .rt3_ctx(16'h5a5a),
+    .phy_lane0(phy_lane0),
+    .phy_lane1(phy_lane1),
+    .phy_lane2(phy_lane2),
+    .phy_lane3(phy_lane3),
+    .phy_valid(phy_valid),
+    .clk_quarter_out(clk_quarter_out),
+    .axi_awvalid(axi_awvalid),
+    .axi_awaddr(axi_awaddr),
+    .axi_wvalid(axi_wvalid),
+    .axi_wdata(axi_wdata),
+    .axi_wstrb(axi_wstrb),
+    .axi_bready(axi_bready),
+    .axi_arvalid(axi_arvalid),
+    .axi_araddr(axi_araddr),
+    .axi_rready(axi_rready),
+    .axi_awready(axi_awready),
+    .axi_wready(axi_wready),
+    .axi_bvalid(axi_bvalid),
+    .axi_bresp(axi_bresp),
+    .axi_arready(axi_arready),
+    .axi_rvalid(axi_rvalid),
+    .axi_rdata(axi_rdata),
+    .axi_rresp(axi_rresp),
+    .sb_timestamp(64'h0123_4567_0000_0000 + 64'(cycle)),
+    .sb_trigger(1'b0),
+    .sb_flush(1'b0),
+    .sb_flush_done(sb_flush_done),
+    .clk_half_out(clk_half_out)
+  );
+
+  // The loss count of slice 0, read and forced by name. Near 0xFFFF_FFFF it
+  // is reached only by a force, since the ports would need 2^32 drops.
+  wire [31:0] count = dut.u_slice0.lost_count;
+
+  // CLOCK
+
+  initial
+    forever begin
+      #0.5;
+      clk_core = ~clk_core;
+    end
+
+  always @(posedge clk_core)
+    cycle <= cycle + 1;
+
+  task automatic wait_cycles(int number);
+    repeat (number) @(negedge clk_core);
+  endtask
+
+  task automatic half_post();
+    do @(negedge clk_core); while (clk_half_out !== 1'b1);
+  endtask
+
+  task automatic half_pre();
+    do @(negedge clk_core); while (clk_half_out !== 1'b0);
+  endtask
+
+  // ERRORS
+
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    $display("ERROR cycle %0d: %s", cycle, text);
+  endfunction
+
+  // RETIRE TRAFFIC
+
+  bit paused = 1'b0;                          // core 0 retires nothing
+
+  always @(negedge clk_core) begin
+    #0.01;
+    for (int core = 0; core < CORES; core++) begin
+      rt_valid[core] = !(core == 0 && paused) && rst_core_n;
+      rt_pc[core] = {14'h2a5, 32'(cycle), 2'b00};
+      rt_target[core] = FAR_TARGET[cycle % 2];
+    end
+  end
+
+  // COUNT SAMPLES
+
+  logic [31:0] samples [$];
+  bit recording = 1'b0;
+
+  always @(negedge clk_core)
+    if (recording)
+      samples.push_back(count);
+
+  // AXI MASTER
+
+  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    int waited = 0;
+    half_post();
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = strobe;
+    do begin
+      half_pre();
+      waited++;
+    end while (axi_awready !== 1'b1 && waited < 100);
+    half_post();
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    axi_bready = 1'b1;
+    waited = 0;
+    do begin
+      half_pre();
+      waited++;
+    end while (axi_bvalid !== 1'b1 && waited < 100);
+    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00)
+      fail($sformatf("write 0x%03h: response %b, bvalid %b", address, axi_bresp, axi_bvalid));
+    half_post();
+    axi_bready = 1'b0;
+  endtask
+
+  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
+    int waited = 0;
+    half_post();
+    axi_arvalid = 1'b1;
+    axi_araddr = address;
+    do begin
+      half_pre();
+      waited++;
+    end while (axi_arready !== 1'b1 && waited < 100);
+    half_post();
+    axi_arvalid = 1'b0;
+    axi_rready = 1'b1;
+    waited = 0;
+    do begin
+      half_pre();
+      waited++;
+    end while (axi_rvalid !== 1'b1 && waited < 100);
+    data = axi_rdata;
+    if (axi_rvalid !== 1'b1 || axi_rresp !== 2'b00)
+      fail($sformatf("read 0x%03h: response %b, rvalid %b", address, axi_rresp, axi_rvalid));
+    half_post();
+    axi_rready = 1'b0;
+  endtask
+
+  // LOSS RUNS
+
+  // True when the count rose by one in every one of the next cycles.
+  task automatic rising(int cycles, output bit every_cycle);
+    logic [31:0] last = count;
+    every_cycle = 1'b1;
+    repeat (cycles) begin
+      wait_cycles(1);
+      every_cycle &= count == last + 32'd1;
+      last = count;
+    end
+  endtask
+
+  // A loss run starts when the FIFO fills and lasts until a quarter of it is
+  // free, about a thousand cycles with every core overloaded. Each case
+  // starts at the beginning of one, so that its groups are all dropped.
+  task automatic wait_loss_run_start();
+    int still = 0;
+    int started = cycle;
+    bit every_cycle;
+    forever begin
+      logic [31:0] last = count;
+      wait_cycles(1);
+      if (count == last) begin
+        still++;
+      end else if (still >= 40) begin
+        rising(8, every_cycle);
+        if (every_cycle)
+          break;
+        still = 0;
+      end else begin
+        still = 0;
+      end
+      if (cycle - started > 20000) begin
+        fail("no loss run of core 0 began within 20000 cycles");
+        break;
+      end
+    end
+  endtask
+
+  // CASES
+
+  // Saturates the count of core 0 by forcing it near 0xFFFF_FFFF and letting
+  // drops carry it the rest of the way, writes LOST0 with or without a drop
+  // in the landing cycle, and compares every cycle of the count with the
+  // rule of revision 2.
+  task automatic run_case(string name, logic [31:0] data, logic [3:0] strobe, bit dropped);
+    logic [31:0] value;
+    logic [31:0] landed;
+    logic [31:0] read_value;
+    logic [31:0] last;
+    int first = -1;
+    bit every_cycle;
+    int case_errors = errors;
+
+    for (int index = 0; index < 4; index++)
+      value[8 * index +: 8] = strobe[index] ? data[8 * index +: 8] : 8'h00;
+    landed = SATURATED - value;
+    if (dropped && landed != SATURATED)
+      landed = landed + 32'd1;
+
+    wait_loss_run_start();
+    force dut.u_slice0.u_asm.lost_count = NEAR_SATURATED;
+    wait_cycles(1);
+    release dut.u_slice0.u_asm.lost_count;
+    last = count;
+    repeat (40) begin
+      wait_cycles(1);
+      if (count != last + 32'd1 && !(count == SATURATED && last == SATURATED))
+        fail($sformatf("%s: the count went from 0x%08h to 0x%08h on the way to saturation", name, last, count));
+      last = count;
+    end
+    if (count != SATURATED)
+      fail($sformatf("%s: the count reads 0x%08h, not saturated", name, count));
+
+    if (!dropped) begin
+      paused = 1'b1;
+      wait_cycles(12);
+    end
+    samples.delete();
+    recording = 1'b1;
+    axi_write(LOST0, data, strobe);
+    axi_read(LOST0, read_value);
+    wait_cycles(24);
+    paused = 1'b0;
+    wait_cycles(40);
+    recording = 1'b0;
+
+    // saturated until the write lands, then the landed value and what drops add
+    foreach (samples[index])
+      if (samples[index] != SATURATED) begin
+        first = index;
+        break;
+      end
+    if (landed == SATURATED) begin
+      if (first >= 0)
+        fail($sformatf("%s: the count left saturation for 0x%08h, %0d cycles after the write started",
+                       name, samples[first], first));
+    end else if (first < 0) begin
+      fail($sformatf("%s: the count stayed saturated, expected 0x%08h", name, landed));
+    end else begin
+      if (samples[first] != landed)
+        fail($sformatf("%s: the write landed as 0x%08h, expected 0x%08h", name, samples[first], landed));
+      for (int index = first + 1; index < samples.size(); index++) begin
+        logic [31:0] step = samples[index] - samples[index - 1];
+        if (dropped ? step != 1 : step > 1)
+          fail($sformatf("%s: the count went from 0x%08h to 0x%08h after the landing", name,
+                         samples[index - 1], samples[index]));
+      end
+      if (samples[samples.size() - 1] == samples[first])
+        fail($sformatf("%s: no drop counted after the landing", name));
+    end
+    if (read_value < landed || (!dropped && read_value != landed))
+      fail($sformatf("%s: LOST0 reads 0x%08h after the write, expected 0x%08h%s", name, read_value, landed,
+                     dropped ? " or more" : ""));
+
+    // A write-back of 0xFFFF_FFFF takes the count out of saturation, and the
+    // rise after it shows that the loss run held through the case.
+    axi_write(LOST0, SATURATED, 4'hf);
+    wait_cycles(8);
+    rising(16, every_cycle);
+    if (!every_cycle)
+      fail($sformatf("%s: core 0 was not dropping every group after the case, so the drop in the landing cycle is not shown",
+                     name));
+    $display("case %-20s %s: landed 0x%08h, read 0x%08h", name, (errors == case_errors) ? "pass" : "FAIL",
+             landed, read_value);
+  endtask
+
+  // MAIN
+
+  initial begin
+    fork
+      begin
+        wait (cycle >= WATCHDOG_CYCLES);
+        fail($sformatf("watchdog: still running after %0d clk_core cycles", WATCHDOG_CYCLES));
+        $display("LOSS COUNT FAIL");
+        $error("loss count saturation bench timed out");
+        $finish;
+      end
+    join_none
+
+    wait_cycles(10);
+    rst_n = 1'b1;
+    wait_cycles(12);
+    rst_core_n = 1'b1;
+    rst_half_n = 1'b1;
+    rst_quarter_n = 1'b1;
+    wait_cycles(64);
+    axi_write(CTRL, 32'h1, 4'hf);
+
+    run_case("zero drop", 32'h0000_0000, 4'hf, 1'b1);
+    run_case("zero no-drop", 32'h0000_0000, 4'hf, 1'b0);
+    run_case("all-ones drop", 32'hffff_ffff, 4'hf, 1'b1);
+    run_case("all-ones no-drop", 32'hffff_ffff, 4'hf, 1'b0);
+    run_case("partial drop", 32'haabb_ccdd, 4'b0110, 1'b1);
+    run_case("partial no-drop", 32'haabb_ccdd, 4'b0110, 1'b0);
+
+    if (errors == 0) begin
+      $display("LOSS COUNT PASS");
+    end else begin
+      $display("LOSS COUNT FAIL: %0d errors", errors);
+      $error("loss count saturation bench failed");
+    end
+    $finish;
+  end
+
+endmodule
