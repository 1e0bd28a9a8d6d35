--- a/tb/centaurus_te_tb.sv
+++ b/tb/centaurus_te_tb.sv
@@ -33,6 +33,8 @@
   localparam logic [11:0] CLOSE_CYCLES = 12'h00C;
   localparam logic [11:0] LOST0 = 12'h010;
   localparam logic [11:0] ID = 12'h020;
+  localparam int MAP_WORDS = 9;               // CTRL to ID
+  localparam logic [7:0] VERSION = 8'h03;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -641,10 +643,14 @@
   // the response is first seen.
   task automatic wait_write_response(input logic [11:0] address, output logic [1:0] response);
     int waited = 0;
+    bit first = 1'b1;
     response = 2'bxx;
     axi_bready = (bready_delay == 0);
     forever begin
       half_pre();
+      if (first && axi_bvalid !== 1'b1 && !reset_low[1])
+        fail($sformatf("write 0x%03h: axi_bvalid low in the clk_half cycle after the write was accepted", address));
+      first = 1'b0;
       if (axi_bvalid === 1'b1) begin
         response = axi_bresp;
         if (axi_bready)
@@ -695,11 +701,15 @@
   task automatic wait_read_response(input logic [11:0] address, output logic [31:0] data,
                                     output logic [1:0] response);
     int waited = 0;
+    bit first = 1'b1;
     data = 'x;
     response = 2'bxx;
     axi_rready = (rready_delay == 0);
     forever begin
       half_pre();
+      if (first && axi_rvalid !== 1'b1 && !reset_low[1])
+        fail($sformatf("read 0x%03h: axi_rvalid low in the clk_half cycle after the read was accepted", address));
+      first = 1'b0;
       if (axi_rvalid === 1'b1) begin
         data = axi_rdata;
         response = axi_rresp;
@@ -2530,6 +2540,229 @@
     clamped_round(core, clamped_relative, clamped_value);
   endtask
 
+  // REGISTER MAP
+
+  function automatic logic [1:0] write_response_of(logic [11:0] address);
+    logic [9:0] index = address[11:2];
+    if (index == 10'(STATUS >> 2) || index == 10'(ID >> 2) || index > 10'(ID >> 2))
+      return SLVERR;
+    return OKAY;
+  endfunction
+
+  function automatic logic [31:0] id_value();
+    return {16'h5445, VERSION, 8'(record_bytes)};
+  endfunction
+
+  // fields that read back, by word index
+  function automatic logic [31:0] field_mask(int index);
+    case (index)
+      0: return 32'h0000_0001;
+      2: return 32'h0000_ffff;
+      3: return 32'h0000_00ff;
+      default: return 32'hffff_ffff;
+    endcase
+  endfunction
+
+  // The map is filled one register at a time, because an assignment pattern
+  // that holds a function call reads as zero in the sign-off simulator.
+  task automatic idle_map(output logic [31:0] shadow [MAP_WORDS]);
+    foreach (shadow[index])
+      shadow[index] = 32'h0;
+    shadow[1] = 32'h0000_01f0;
+    shadow[2] = 32'h0000_0100;
+    shadow[3] = 32'h0000_0010;
+    shadow[8] = id_value();
+  endtask
+
+  // STATUS is compared only where no traffic can move it.
+  task automatic check_map(logic [31:0] shadow [MAP_WORDS], bit with_status, string after);
+    for (int index = 0; index < MAP_WORDS; index++) begin
+      logic [31:0] value;
+      if (index == 1 && !with_status)
+        continue;
+      read_register(12'(4 * index), value);
+      if ((value & field_mask(index)) !== (shadow[index] & field_mask(index)))
+        fail($sformatf("register 0x%03h reads 0x%08h after %s, expected 0x%08h",
+                       4 * index, value, after, shadow[index]));
+    end
+  endtask
+
+  // Presents a write and a read of the same address, the read in the same
+  // cycle or in the cycle in which the write is accepted.
+  task automatic write_with_read(input logic [11:0] address, input logic [31:0] data, input bit same_cycle,
+                                 output logic [1:0] write_response, output logic [31:0] value,
+                                 output logic [1:0] read_response);
+    half_post();
+    fork
+      write_from_here(address, data, 4'hf, write_response);
+      begin
+        if (!same_cycle) begin
+          int waited = 0;
+          do begin
+            half_post();
+            waited++;
+          end while (axi_awready !== 1'b1 && waited < 200);
+        end
+        read_from_here(address, value, read_response);
+      end
+    join
+    if (same_cycle && read_accepted_at != write_accepted_at)
+      fail($sformatf("write and read of 0x%03h presented together accepted at %0d and %0d",
+                     address, write_accepted_at, read_accepted_at));
+    if (!same_cycle && read_accepted_at <= write_accepted_at)
+      fail($sformatf("read of 0x%03h accepted at %0d, not after the write accepted at %0d",
+                     address, read_accepted_at, write_accepted_at));
+  endtask
+
+  // A write whose response waits with axi_bready low while the next address
+  // stands on axi_awaddr, as a lone address or as a whole next write. The
+  // response must keep its value until it is taken, and the next write must
+  // then get its own.
+  task automatic held_write(logic [11:0] address, logic [31:0] data, logic [11:0] next_address,
+                            logic [31:0] next_data, bit next_valid);
+    logic [1:0] expected = write_response_of(address);
+    logic [1:0] response;
+    int seen = 0;
+    half_post();
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = 4'hf;
+    for (int waited = 0; !(axi_awready === 1'b1 && axi_wready === 1'b1); waited++) begin
+      if (waited > 20) begin
+        fail($sformatf("write 0x%03h never accepted", address));
+        break;
+      end
+      half_pre();
+    end
+    write_accepted_at = cycle + 1;
+    half_post();
+    axi_awvalid = next_valid;
+    axi_awaddr = next_address;
+    axi_wvalid = next_valid;
+    axi_wdata = next_data;
+    axi_bready = 1'b0;
+    for (int waited = 0; seen < 4 && waited < 20; waited++) begin
+      half_pre();
+      if (waited == 0 && axi_bvalid !== 1'b1)
+        fail($sformatf("write 0x%03h: axi_bvalid low in the clk_half cycle after the write was accepted", address));
+      if (axi_bvalid === 1'b1) begin
+        seen++;
+        if (axi_bresp !== expected)
+          fail($sformatf("write 0x%03h: axi_bresp %b with axi_bready low and 0x%03h on axi_awaddr, expected %b",
+                         address, axi_bresp, next_address, expected));
+      end
+    end
+    if (seen < 4)
+      fail($sformatf("write 0x%03h: axi_bvalid high in %0d of 4 cycles with axi_bready low", address, seen));
+    half_post();
+    axi_bready = 1'b1;
+    half_pre();
+    if (axi_bvalid !== 1'b1 || axi_bresp !== expected)
+      fail($sformatf("write 0x%03h: axi_bvalid %b and axi_bresp %b when taken, expected %b",
+                     address, axi_bvalid, axi_bresp, expected));
+    half_post();
+    axi_bready = 1'b0;
+    if (next_valid) begin
+      write_from_here(next_address, next_data, 4'hf, response);
+      if (response !== write_response_of(next_address))
+        fail($sformatf("write 0x%03h waiting behind a held response returns %b, expected %b",
+                       next_address, response, write_response_of(next_address)));
+    end
+  endtask
+
+  // The same for a read whose data waits with axi_rready low.
+  task automatic held_read(logic [11:0] address, logic [31:0] expected, logic [11:0] next_address,
+                           logic [31:0] next_expected, bit next_valid);
+    logic [1:0] expected_response = (address[11:2] > 10'(ID >> 2)) ? SLVERR : OKAY;
+    logic [31:0] data;
+    logic [1:0] response;
+    int seen = 0;
+    half_post();
+    axi_arvalid = 1'b1;
+    axi_araddr = address;
+    for (int waited = 0; axi_arready !== 1'b1; waited++) begin
+      if (waited > 20) begin
+        fail($sformatf("read 0x%03h never accepted", address));
+        break;
+      end
+      half_pre();
+    end
+    read_accepted_at = cycle + 1;
+    half_post();
+    axi_arvalid = next_valid;
+    axi_araddr = next_address;
+    axi_rready = 1'b0;
+    for (int waited = 0; seen < 4 && waited < 20; waited++) begin
+      half_pre();
+      if (waited == 0 && axi_rvalid !== 1'b1)
+        fail($sformatf("read 0x%03h: axi_rvalid low in the clk_half cycle after the read was accepted", address));
+      if (axi_rvalid === 1'b1) begin
+        seen++;
+        if (axi_rdata !== expected || axi_rresp !== expected_response)
+          fail($sformatf("read 0x%03h: axi_rdata 0x%08h (%b) with axi_rready low and 0x%03h on axi_araddr, expected 0x%08h (%b)",
+                         address, axi_rdata, axi_rresp, next_address, expected, expected_response));
+      end
+    end
+    if (seen < 4)
+      fail($sformatf("read 0x%03h: axi_rvalid high in %0d of 4 cycles with axi_rready low", address, seen));
+    half_post();
+    axi_rready = 1'b1;
+    half_pre();
+    if (axi_rvalid !== 1'b1 || axi_rdata !== expected)
+      fail($sformatf("read 0x%03h: axi_rvalid %b and axi_rdata 0x%08h when taken, expected 0x%08h",
+                     address, axi_rvalid, axi_rdata, expected));
+    half_post();
+    axi_rready = 1'b0;
+    if (next_valid) begin
+      read_from_here(next_address, data, response);
+      if (data !== next_expected)
+        fail($sformatf("read 0x%03h waiting behind held read data returns 0x%08h, expected 0x%08h",
+                       next_address, data, next_expected));
+    end
+  endtask
+
+  // A write to a read-only register in the first cycle after rst_half_n is
+  // released, with every register still at its reset value.
+  task automatic refused_after_half_reset(logic [11:0] address);
+    logic [31:0] shadow [MAP_WORDS];
+    logic [1:0] response;
+    int released = cycle;
+    idle_map(shadow);
+    write_from_here(address, 32'hffff_ffff, 4'hf, response);
+    if (write_accepted_at - released > 16)
+      fail($sformatf("write 0x%03h presented in the first cycle after rst_half_n accepted %0d cycles later",
+                     address, write_accepted_at - released));
+    if (response !== SLVERR)
+      fail($sformatf("write 0x%03h in the first cycle after rst_half_n returns %b, expected SLVERR",
+                     address, response));
+    check_map(shadow, 1'b1, $sformatf("a write to 0x%03h in the first cycle after rst_half_n", address));
+  endtask
+
+  // A write-back of half of LOSTn, then a write to a read-only register in
+  // the cycle after its response is taken. No drop may move the counts here.
+  task automatic refused_after_write_back(int core, logic [11:0] address);
+    logic [31:0] count [CORES];
+    logic [31:0] part;
+    logic [1:0] response;
+    for (int other = 0; other < CORES; other++)
+      read_register(lost_address(other), count[other]);
+    if (count[core] < 2)
+      fail($sformatf("core %0d: LOST reads %0d, too little to write back half", core, count[core]));
+    part = count[core] >> 1;
+    write_register(lost_address(core), part);
+    write_from_here(address, 32'hffff_ffff, 4'hf, response);
+    if (response !== SLVERR)
+      fail($sformatf("write 0x%03h right after a write-back to LOST%0d returns %b, expected SLVERR",
+                     address, core, response));
+    lost_taken[core] += part;
+    count[core] -= part;
+    for (int other = 0; other < CORES; other++)
+      expect_register(lost_address(other), count[other], 32'hffff_ffff);
+    expect_register(CTRL, {31'b0, trace_on}, 32'h1);
+  endtask
+
   // TESTS
 
   string test_name = "random";
@@ -2704,6 +2937,8 @@
     read_behind_write(2, 32'h5a5a_025a, 4'b0010, "running");
     read_behind_write(3, 32'hffff_ffff, 4'b0000, "running");
     writes_in_turn(2, 3, 32'h0000_0031, 32'h0000_0205);
+    refused_after_write_back(2, STATUS);
+    refused_after_write_back(3, ID);
     set_trace(1'b0);
     wait_idle(40000);
     wait_cycles(100);
@@ -2712,6 +2947,8 @@
     read_behind_write(2, 32'h5a5a_a05a, 4'b0010, "gated");
     writes_in_turn(0, 1, 32'h0000_0102, 32'h0000_0013);
     read_behind_write(3, 32'h8000_0000, 4'b1000, "gated");
+    refused_after_write_back(0, ID);
+    refused_after_write_back(1, STATUS);
 
     for (int core = 0; core < CORES; core++) begin
       logic [31:0] value;
@@ -2808,6 +3045,12 @@
     wait_cycles(150);
     assert_reset(domain, 24);
     release_reset(domain);
+    if (domain == 1) begin
+      refused_after_half_reset(STATUS);
+      assert_reset(domain, 24);
+      release_reset(domain);
+      refused_after_half_reset(ID);
+    end
     wait_cycles(2 * SETTLE);
     if (domain == 1)
       start_trace();
@@ -3230,6 +3473,8 @@
     int write_at;
     int read_at;
     logic [11:0] outside_map [4] = '{12'h024, 12'h100, 12'h800, 12'hffc};
+    logic [3:0] strobes [4] = '{4'hf, 4'h1, 4'h6, 4'h0};
+    logic [31:0] shadow [MAP_WORDS];
 
     // reset values
     expect_register(CTRL, 32'h0, 32'hffff_ffff);
@@ -3239,8 +3484,8 @@
     for (int core = 0; core < CORES; core++)
       expect_register(LOST0 + 12'(4 * core), 32'h0, 32'hffff_ffff);
     read_register(ID, data);
-    if (data[31:8] !== 24'h5445_02 || !(data[7:0] inside {8'd12, 8'd16, 8'd20}))
-      fail($sformatf("ID reads 0x%08h", data));
+    if (data !== id_value())
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, id_value()));
 
     // read and write
     write_register(SYNC_PERIOD, 32'h0000_1234);
@@ -3265,30 +3510,108 @@
     expect_register(CTRL, 32'h0, 32'h1);
     sync_period_now = 16'h9bef;
 
-    // read-only registers and addresses outside the map
-    axi_write(STATUS, 32'hffff_ffff, 4'hf, response);
-    if (response !== OKAY)
-      fail($sformatf("write to STATUS returns %b, expected OKAY", response));
-    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
-    axi_write(ID, 32'h0, 4'hf, response);
-    if (response !== OKAY)
-      fail($sformatf("write to ID returns %b, expected OKAY", response));
-    expect_register(ID, data, 32'hffff_ffff);
+    // A write to every register and outside the map with full, partial and
+    // empty strobes. The response depends on the address alone. Refused
+    // writes carry all ones, so that one reaching CTRL would start trace,
+    // and every register is read after each write.
+    idle_map(shadow);
+    shadow[2] = 32'h0000_9bef;
+    shadow[3] = 32'h0;
+    foreach (strobes[step]) begin
+      for (int index = 0; index < MAP_WORDS + 4; index++) begin
+        logic [11:0] address = (index < MAP_WORDS) ? 12'(4 * index) : outside_map[index - MAP_WORDS];
+        logic [31:0] value = 32'hffff_ffff;
+        if (write_response_of(address) == OKAY)
+          value = (address == CTRL) ? 32'hffff_fffe : 32'h3c5a_96e1 ^ (32'h1111_1111 * (index + step));
+        axi_write(address, value, strobes[step], response);
+        if (response !== write_response_of(address))
+          fail($sformatf("write to 0x%03h with strobes %b returns %b, expected %b",
+                         address, strobes[step], response, write_response_of(address)));
+        if (address == SYNC_PERIOD || address == CLOSE_CYCLES)
+          shadow[index] = (shadow[index] & ~strobe_bits(strobes[step])) | (value & strobe_bits(strobes[step]));
+        check_map(shadow, 1'b1, $sformatf("a write to 0x%03h with strobes %b", address, strobes[step]));
+      end
+    end
     foreach (outside_map[index]) begin
       logic [11:0] outside = outside_map[index];
-      axi_write(outside, 32'hffff_ffff, 4'hf, response);
-      if (response !== SLVERR)
-        fail($sformatf("write to 0x%03h returns %b, expected SLVERR", outside, response));
       axi_read(outside, data, response);
       if (response !== SLVERR || data !== 32'h0)
         fail($sformatf("read of 0x%03h returns 0x%08h %b, expected 0 and SLVERR", outside, data, response));
     end
+    write_register(SYNC_PERIOD, 32'h0000_9bef);
+    write_register(CLOSE_CYCLES, 32'h0);
+    shadow[2] = 32'h0000_9bef;
+    shadow[3] = 32'h0;
+
+    // A read of the same register in the cycle of a write and right behind
+    // it. Only a write that is accepted changes what the second read sees.
+    for (int index = 0; index <= MAP_WORDS; index++) begin
+      logic [11:0] address = (index < MAP_WORDS) ? 12'(4 * index) : outside_map[0];
+      if (index >= 4 && index < 8)
+        continue;
+      for (int same = 1; same >= 0; same--) begin
+        logic [31:0] value = (address == CTRL) ? 32'hffff_fffe : 32'h0000_a500 + 32'(16 * index + same);
+        logic [31:0] expected = (index < MAP_WORDS) ? shadow[index] : 32'h0;
+        string read_when = "right behind";
+        string write_when = "right behind it";
+        if (same) begin
+          read_when = "in the same cycle as";
+          write_when = "in the same cycle";
+        end
+        write_with_read(address, value, same, write_response, data, read_response);
+        if (index == 2 || index == 3)
+          shadow[index] = value;
+        if (!same && index < MAP_WORDS)
+          expected = shadow[index];
+        if (write_response !== write_response_of(address))
+          fail($sformatf("write to 0x%03h with a read of it %s returns %b, expected %b", address,
+                         write_when, write_response, write_response_of(address)));
+        if (read_response !== ((index < MAP_WORDS) ? OKAY : SLVERR)
+            || (index < MAP_WORDS && (data & field_mask(index)) !== (expected & field_mask(index)))
+            || (index == MAP_WORDS && data !== 32'h0))
+          fail($sformatf("read of 0x%03h %s a write of 0x%08h returns 0x%08h (%b), expected 0x%08h",
+                         address, read_when, value, data, read_response, expected));
+      end
+    end
+    write_register(SYNC_PERIOD, 32'h0000_9bef);
+    write_register(CLOSE_CYCLES, 32'h0);
+    shadow[2] = 32'h0000_9bef;
+    shadow[3] = 32'h0;
+    check_map(shadow, 1'b1, "the writes with reads");
+
+    // Responses and read data waiting for their ready while the next
+    // address is on the bus, alone or as a whole next transfer. The reads
+    // that wait in front of ID mostly hold 0, so that no bit of the ID
+    // value can hide in them.
+    held_write(CTRL, 32'h0, STATUS, 32'hffff_ffff, 1'b0);
+    held_write(CTRL, 32'h0, ID, 32'hffff_ffff, 1'b1);
+    held_write(STATUS, 32'hffff_ffff, CTRL, 32'h0, 1'b0);
+    held_write(ID, 32'hffff_ffff, CTRL, 32'h0, 1'b1);
+    held_write(SYNC_PERIOD, 32'h0000_9bef, outside_map[0], 32'hffff_ffff, 1'b0);
+    held_write(outside_map[0], 32'hffff_ffff, SYNC_PERIOD, 32'h0000_9bef, 1'b1);
+    held_write(lost_address(1), 32'h0000_0001, ID, 32'hffff_ffff, 1'b0);
+    held_write(STATUS, 32'hffff_ffff, lost_address(1), 32'h0000_0001, 1'b1);
+    held_read(ID, id_value(), CTRL, 32'h0, 1'b0);
+    held_read(ID, id_value(), STATUS, 32'h0000_01f0, 1'b1);
+    held_read(CTRL, 32'h0, ID, id_value(), 1'b0);
+    held_read(CLOSE_CYCLES, 32'h0, ID, id_value(), 1'b1);
+    held_read(lost_address(2), 32'h0, ID, id_value(), 1'b0);
+    held_read(STATUS, 32'h0000_01f0, ID, id_value(), 1'b0);
+    held_read(outside_map[1], 32'h0, ID, id_value(), 1'b1);
+    check_map(shadow, 1'b1, "the held responses");
     expect_register(SYNC_PERIOD, 32'h0000_9bef, 32'hffff);
 
     // byte address bits ignored
     axi_read(SYNC_PERIOD | 12'h3, data, response);
     if (data[15:0] !== 16'h9bef || response !== OKAY)
       fail($sformatf("read of SYNC_PERIOD with address bits 1:0 set returns 0x%08h", data));
+    axi_write(STATUS | 12'h3, 32'hffff_ffff, 4'hf, response);
+    if (response !== SLVERR)
+      fail($sformatf("write to STATUS with address bits 1:0 set returns %b, expected SLVERR", response));
+    axi_write(ID | 12'h1, 32'hffff_ffff, 4'hf, response);
+    if (response !== SLVERR)
+      fail($sformatf("write to ID with address bits 1:0 set returns %b, expected SLVERR", response));
+    check_map(shadow, 1'b1, "writes to STATUS and ID with address bits 1:0 set");
 
     // read and write of one register in the same cycle
     half_post();
@@ -3996,7 +4319,7 @@
     power_on();
     expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
     read_register(ID, id);
-    if (id[31:8] !== 24'h5445_02 || !(id[7:0] inside {8'd12, 8'd16, 8'd20})) begin
+    if (id[31:8] !== {16'h5445, VERSION} || !(id[7:0] inside {8'd12, 8'd16, 8'd20})) begin
       fail($sformatf("ID reads 0x%08h, no record width to decode with", id));
     end else begin
       record_bytes = int'(id[7:0]);
