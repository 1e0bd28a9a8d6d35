`timescale 1ns/1ps

module centaurus_te_tb;

  // CONSTANTS

  localparam int CORES = 4;

  localparam int ENABLED = 0;                 // group must be traced unless a loss is marked
  localparam int DISABLED = 1;                // group must never be traced
  localparam int UNCERTAIN = 2;               // either, next to an enable, disable or reset

  localparam int SETTLE = 16;                 // core cycles for an enable, disable or reset to act
  // Retire edge to the lane sample of a lone group, idle design, CLOSE_CYCLES
  // 1: 8 to the macro write of its last byte, at most 25 from there to the
  // lane sample of its record, and 4 more where that record follows another
  // of the same group, since a slice is popped every other clk_half cycle.
  // A packed 12- or 20-byte record may end one beat later.
  localparam int LATENCY_BOUND = 37;
  localparam int LATENCY_PACKED = 4;
  localparam int FIFO_WRITE_BOUND = 8;        // retire edge to the macro write, no spill
  localparam int LONE_GAP = 16;               // cycles since the core's last group for a latency sample
  localparam int TIMESTAMP_EARLY = 8;         // timestamp sampled at most this long before the sync's retire edge
  localparam int TIMESTAMP_LATE = 8;          // and at most this long after it
  localparam int FLUSH_MARGIN = 12;           // groups retired this long before a flush must leave before its done

  localparam logic [63:0] TIMESTAMP_BASE = 64'h0123_4567_0000_0000;
  localparam int TIMESTAMP_STEP = 3;          // odd, so every sampled value is unique

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SYNC_PERIOD = 12'h008;
  localparam logic [11:0] CLOSE_CYCLES = 12'h00C;
  localparam logic [11:0] LOST0 = 12'h010;
  localparam logic [11:0] ID = 12'h020;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // traffic kinds of the retire drivers
  localparam int OFF = 0;
  localparam int RANDOM = 1;
  localparam int HEAVY = 2;
  localparam int FAR = 3;
  localparam int TOPBYTE = 4;
  localparam int DIRECTED = 5;
  localparam int WIDE = 6;

  // event kinds
  localparam int ATOM = 0;
  localparam int BRANCH = 1;
  localparam int EXCEPTION = 2;
  localparam int SYNC = 3;
  localparam int TIMESTAMP = 4;
  localparam int OVERFLOW = 5;
  localparam int TRIGGER = 6;

  typedef struct {
    bit valid;
    logic [47:0] pc;
    logic [15:0] ctx;
    logic [1:0] br_valid;
    logic [1:0] br_taken;
    logic [1:0] br_indirect;
    logic excp;
    logic [47:0] target;
    int retire;                               // core cycle of the edge that registered it
    int sync_period;                          // SYNC_PERIOD in force, with the minimum applied
    int delay;                                // idle cycles before it, directed cases only
  } group_t;

  typedef struct {
    int kind;
    logic [63:0] value;                       // atom 1 for E, address or timestamp
    logic [15:0] ctx;
    int length;                               // address bytes in a branch or exception packet
    logic [47:0] reference;                   // reference before an address packet
    int cycle;                                // lane sample that completed the packet
    int written;                              // macro write of its last byte, -1 if not known
    bit carried;                              // a byte came through the skid buffer
  } event_t;

  // PINS

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_quarter_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic rt_valid [CORES];
  logic [1:0] rt_br_valid [CORES];
  logic [1:0] rt_br_taken [CORES];
  logic [1:0] rt_br_indirect [CORES];
  logic rt_excp [CORES];
  logic [47:0] rt_target [CORES];
  logic [47:0] rt_pc [CORES];
  logic [15:0] rt_ctx [CORES];

  wire [31:0] phy_lane0;
  wire [31:0] phy_lane1;
  wire [31:0] phy_lane2;
  wire [31:0] phy_lane3;
  wire [3:0] phy_valid;
  wire clk_quarter_out;
  wire clk_half_out;

  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic [63:0] sb_timestamp = TIMESTAMP_BASE;
  logic sb_trigger = 1'b0;
  logic sb_flush = 1'b0;
  wire sb_flush_done;

  initial begin
    for (int core = 0; core < CORES; core++) begin
      rt_valid[core] = 1'b0;
      rt_br_valid[core] = '0;
      rt_br_taken[core] = '0;
      rt_br_indirect[core] = '0;
      rt_excp[core] = 1'b0;
      rt_target[core] = '0;
      rt_pc[core] = '0;
      rt_ctx[core] = '0;
    end
  end

  // DESIGN

  centaurus_te dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rt0_valid(rt_valid[0]),
    .rt0_br_valid(rt_br_valid[0]),
    .rt0_br_taken(rt_br_taken[0]),
    .rt0_br_indirect(rt_br_indirect[0]),
    .rt0_excp(rt_excp[0]),
    .rt0_target(rt_target[0]),
    .rt0_pc(rt_pc[0]),
    .rt0_ctx(rt_ctx[0]),
    .rt1_valid(rt_valid[1]),
    .rt1_br_valid(rt_br_valid[1]),
    .rt1_br_taken(rt_br_taken[1]),
    .rt1_br_indirect(rt_br_indirect[1]),
    .rt1_excp(rt_excp[1]),
    .rt1_target(rt_target[1]),
    .rt1_pc(rt_pc[1]),
    .rt1_ctx(rt_ctx[1]),
    .rt2_valid(rt_valid[2]),
    .rt2_br_valid(rt_br_valid[2]),
    .rt2_br_taken(rt_br_taken[2]),
    .rt2_br_indirect(rt_br_indirect[2]),
    .rt2_excp(rt_excp[2]),
    .rt2_target(rt_target[2]),
    .rt2_pc(rt_pc[2]),
    .rt2_ctx(rt_ctx[2]),
    .rt3_valid(rt_valid[3]),
    .rt3_br_valid(rt_br_valid[3]),
    .rt3_br_taken(rt_br_taken[3]),
    .rt3_br_indirect(rt_br_indirect[3]),
    .rt3_excp(rt_excp[3]),
    .rt3_target(rt_target[3]),
    .rt3_pc(rt_pc[3]),
    .rt3_ctx(rt_ctx[3]),
    .phy_lane0(phy_lane0),
    .phy_lane1(phy_lane1),
    .phy_lane2(phy_lane2),
    .phy_lane3(phy_lane3),
    .phy_valid(phy_valid),
    .clk_quarter_out(clk_quarter_out),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_rready(axi_rready),
    .axi_awready(axi_awready),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .sb_timestamp(sb_timestamp),
    .sb_trigger(sb_trigger),
    .sb_flush(sb_flush),
    .sb_flush_done(sb_flush_done),
    .clk_half_out(clk_half_out)
  );

  // CLOCK AND CYCLE COUNT

  real period_ns = 1.0;
  int cycle = 0;
  bit core_held = 1'b0;                       // clk_core stands high, as in shift mode
  bit scan_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = core_held ? 1'b1 : ~clk_core;
    end
  end

  localparam real SCAN_PERIOD_NS = 10.0;

  initial
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Every input is driven and every output sampled at a falling edge of
  // clk_core, half a cycle away from any rising edge, so the bench has no
  // race with the design's derived clocks in any simulator.

  task automatic half_post();
    do @(negedge clk_core); while (clk_half_out !== 1'b1);
  endtask

  task automatic half_pre();
    do @(negedge clk_core); while (clk_half_out !== 1'b0);
  endtask

  task automatic quarter_pre();
    do @(negedge clk_core); while (!(clk_half_out === 1'b0 && clk_quarter_out === 1'b0));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ERRORS

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 80)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS

  // One generator per core and one for the test, so a core's traffic does
  // not depend on the order in which the simulator runs the processes.
  longint unsigned random_state [CORES + 1];

  function automatic longint unsigned random64(int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random64(stream) % longint'(limit));
  endfunction

  // PHASE OF THE DIVIDED CLOCKS

  int divider_running_at = -1;
  logic half_seen;
  logic quarter_seen;

  always @(negedge clk_core) begin
    if (divider_running_at >= 0 && cycle >= divider_running_at) begin
      if ($isunknown({clk_half_out, clk_quarter_out}))
        fail("clk_half_out or clk_quarter_out unknown");
      else if (clk_half_out == half_seen)
        fail("clk_half_out did not toggle on a clk_core edge");
      else if (clk_half_out && clk_quarter_out == quarter_seen)
        fail("clk_half_out rose without clk_quarter_out toggling");
      else if (!clk_half_out && clk_quarter_out != quarter_seen)
        fail("clk_quarter_out moved on a falling edge of clk_half_out");
    end
    half_seen = clk_half_out;
    quarter_seen = clk_quarter_out;
  end

  // SHADOW STATE

  int record_bytes = 16;
  int sync_period_now = 256;
  bit trace_on = 1'b0;

  int disable_at [$];                         // trace disables, which clear a held trigger
  int segment_start [$];                      // status of groups by retire cycle
  int segment_status [$];

  int reset_assert [$];
  int reset_release [$];
  int reset_low_since [3] = '{0, 0, 0};       // core, half, quarter
  bit reset_low [3] = '{1'b1, 1'b1, 1'b1};

  function automatic void add_segment(int start, int status);
    segment_start.push_back(start);
    segment_status.push_back(status);
  endfunction

  function automatic int status_of(int retire);
    int status = DISABLED;
    for (int index = 0; index < segment_start.size(); index++)
      if (segment_start[index] <= retire)
        status = segment_status[index];
    return status;
  endfunction

  function automatic bit boundary_between(int first, int last);
    foreach (segment_start[index])
      if (segment_start[index] > first && segment_start[index] <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit truncatable(int retire);
    foreach (reset_assert[index])
      if (reset_assert[index] >= retire - 4)
        return 1'b1;
    return 1'b0;
  endfunction

  // RETIRE DRIVERS

  int traffic [CORES] = '{OFF, OFF, OFF, OFF};
  int load [CORES] = '{500, 500, 500, 500};   // valid groups per thousand cycles, RANDOM
  int spacing [CORES] = '{10, 10, 10, 10};    // cycles between groups, TOPBYTE
  int serial [CORES] = '{0, 0, 0, 0};
  logic [47:0] last_target [CORES];
  logic [47:0] page [CORES];
  int countdown [CORES] = '{0, 0, 0, 0};
  group_t groups [CORES][$];
  group_t directed [CORES][$];

  function automatic logic [47:0] unique_pc(int core, logic [13:0] high);
    serial[core]++;
    return {high, serial[core][31:0], 2'b00};
  endfunction

  function automatic logic [7:0] other_byte(int core, logic [7:0] avoid_a, logic [7:0] avoid_b);
    logic [7:0] value;
    do value = 8'(random64(core)); while (value == avoid_a || value == avoid_b);
    return value;
  endfunction

  function automatic group_t make_group(int core);
    group_t group;
    longint unsigned noise;
    noise = random64(core);
    group.valid = 1'b0;
    group.pc = 48'(noise);
    group.ctx = 16'(noise >> 48);
    group.br_valid = 2'(noise >> 3);
    group.br_taken = 2'(noise >> 5);
    group.br_indirect = 2'(noise >> 7);
    group.excp = noise[9];
    group.target = 48'(random64(core));
    group.delay = 0;

    case (traffic[core])
      RANDOM: begin
        if (random_below(core, 1000) < load[core]) begin
          int shape;
          group.valid = 1'b1;
          group.pc = unique_pc(core, 14'(random64(core)));
          group.ctx = (random_below(core, 8) == 0) ? 16'(random64(core)) : 16'h5a5a;
          shape = random_below(core, 5);
          group.br_valid = (shape == 0) ? 2'b00 : (shape < 3) ? 2'b01 : 2'b11;
          group.br_indirect = 2'b00;
          group.excp = 1'b0;
          shape = random_below(core, 10);
          if (shape < 3 && group.br_valid != 0) begin
            group.br_indirect = group.br_valid[1] ? 2'b10 : 2'b01;
            group.br_taken = group.br_taken | group.br_indirect;
          end else if (shape < 4) begin
            group.excp = 1'b1;
          end
          shape = random_below(core, 20);
          if (shape < 8)
            group.target = {last_target[core][47:8], 8'(random64(core))};
          else if (shape < 14)
            group.target = last_target[core] ^ 48'(random_below(core, 1 << 24));
          else if (shape < 17)
            group.target = 48'(random64(core));
          else
            group.target = ~group.pc;
          if (group.br_indirect != 0 || group.excp)
            last_target[core] = group.target;
        end
      end

      HEAVY: begin
        group.valid = 1'b1;
        group.pc = unique_pc(core, 14'h0a5);
        group.br_valid = 2'b11;
        group.br_indirect = 2'b10;
        group.br_taken[1] = 1'b1;
        group.excp = 1'b0;
        group.target = {last_target[core][47:16], 16'(random64(core))};
        last_target[core] = group.target;
      end

      FAR: begin
        // Pairs of groups: the first jumps to a new page that differs from
        // pc in every byte, the second moves within it by one byte. A
        // dropped first group that still moved the reference makes the
        // second decode into the old page.
        group.valid = 1'b1;
        group.pc = unique_pc(core, 14'h048);
        group.br_valid = 2'b11;
        group.br_indirect = 2'b10;
        group.br_taken[1] = 1'b1;
        group.excp = 1'b0;
        if (!serial[core][0]) begin
          for (int index = 1; index < 6; index++) begin
            logic [7:0] flip;
            do flip = 8'(random64(core)); while (flip == 0);
            page[core][8 * index +: 8] = group.pc[8 * index +: 8] ^ flip;
          end
          page[core][7:0] = other_byte(core, group.pc[7:0], group.pc[7:0]);
          group.target = page[core];
        end else begin
          group.target = {page[core][47:8],
                          other_byte(core, group.pc[7:0], page[core][7:0])};
        end
        last_target[core] = group.target;
      end

      TOPBYTE: begin
        if (countdown[core] == 0) begin
          countdown[core] = spacing[core] - 1;
          group.valid = 1'b1;
          group.pc = unique_pc(core, 14'h123);
          group.br_valid = 2'b01;
          group.br_indirect = 2'b01;
          group.br_taken[0] = 1'b1;
          group.excp = 1'b0;
          group.target = {last_target[core][47:40] + 8'h3b, 40'(random64(core))};
          last_target[core] = group.target;
        end else begin
          countdown[core]--;
        end
      end

      WIDE: begin
        group.valid = 1'b1;
        group.pc = unique_pc(core, 14'h0c3);
        group.br_valid = 2'b11;
        group.br_indirect = 2'b10;
        group.br_taken[1] = 1'b1;
        group.excp = 1'b0;
        group.target = {last_target[core][47:40] + 8'h5d, 40'(random64(core))};
        last_target[core] = group.target;
      end

      DIRECTED: begin
        if (directed[core].size() == 0) begin
          traffic[core] = OFF;
        end else if (countdown[core] > 0) begin
          countdown[core]--;
        end else if (directed[core][0].delay > 0) begin
          countdown[core] = directed[core][0].delay - 1;
          directed[core][0].delay = 0;
        end else begin
          group = directed[core].pop_front();
          group.valid = 1'b1;
        end
      end

      default: ;
    endcase
    return group;
  endfunction

  // The driver waits a moment after the falling edge, so that a traffic
  // change made at that edge by the test is seen in the same cycle in
  // every simulator.
  task automatic retire_driver(int core);
    forever begin
      group_t group;
      @(negedge clk_core);
      #(period_ns / 100.0);
      group = make_group(core);
      rt_valid[core] = group.valid;
      rt_br_valid[core] = group.br_valid;
      rt_br_taken[core] = group.br_taken;
      rt_br_indirect[core] = group.br_indirect;
      rt_excp[core] = group.excp;
      rt_target[core] = group.target;
      rt_pc[core] = group.pc;
      rt_ctx[core] = group.ctx;
      if (group.valid) begin
        group.retire = cycle + 1;
        group.sync_period = sync_period_now;
        groups[core].push_back(group);
      end
    end
  endtask

  initial begin
    for (int core = 0; core < CORES; core++) begin
      automatic int driver = core;
      last_target[core] = 48'h0000_4100_3010;
      page[core] = '0;
      fork
        retire_driver(driver);
      join_none
    end
  end

  // GROUP CONTENTS

  function automatic int atom_count(group_t group);
    int count = 0;
    for (int slot = 0; slot < 2; slot++)
      if (group.br_valid[slot] && !group.br_indirect[slot])
        count++;
    return count;
  endfunction

  function automatic bit atom_value(group_t group, int position);
    int count = 0;
    for (int slot = 0; slot < 2; slot++)
      if (group.br_valid[slot] && !group.br_indirect[slot]) begin
        if (count == position)
          return group.br_taken[slot];
        count++;
      end
    return 1'b0;
  endfunction

  function automatic int address_kind(group_t group);
    if ((group.br_valid & group.br_indirect) != 0)
      return BRANCH;
    if (group.excp)
      return EXCEPTION;
    return -1;
  endfunction

  function automatic int event_count(group_t group);
    return atom_count(group) + ((address_kind(group) >= 0) ? 1 : 0);
  endfunction

  function automatic int shortest_length(logic [47:0] reference, logic [47:0] address);
    int length = 1;
    for (int index = 0; index < 6; index++)
      if (reference[8 * index +: 8] != address[8 * index +: 8])
        length = index + 1;
    return length;
  endfunction

  // AXI MASTER

  int write_accepted_at = 0;
  int read_accepted_at = 0;
  int bready_delay = 0;
  int rready_delay = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited = 0;
    half_post();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      half_pre();
      if (axi_awready !== axi_wready)
        fail($sformatf("write 0x%03h: awready %b and wready %b differ", address, axi_awready, axi_wready));
      if (axi_awready === 1'b1 && axi_wready === 1'b1)
        break;
      if (++waited > 200) begin
        fail($sformatf("write 0x%03h never accepted", address));
        break;
      end
    end
    write_accepted_at = cycle + 1;
    half_post();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'(random64(CORES));
    axi_wdata = 32'(random64(CORES));
    wait_write_response(address, response);
  endtask

  // Called in the middle of a clk_half cycle after the address phase. The
  // ready is raised in the middle of a cycle too, bready_delay cycles after
  // the response is first seen.
  task automatic wait_write_response(input logic [11:0] address, output logic [1:0] response);
    int waited = 0;
    response = 2'bxx;
    axi_bready = (bready_delay == 0);
    forever begin
      half_pre();
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        if (axi_bready)
          break;
        waited++;
      end
      if (waited > 200 || cycle - write_accepted_at > 800) begin
        fail($sformatf("write 0x%03h: no response", address));
        break;
      end
      half_post();
      if (waited >= bready_delay)
        axi_bready = 1'b1;
    end
    half_post();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    half_post();
    read_from_here(address, data, response);
  endtask

  // Starts a read in the clk_half cycle the caller stands in, so that the
  // value is sampled at the end of the next one.
  task automatic read_from_here(input logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response);
    int waited = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    forever begin
      half_pre();
      if (axi_arready === 1'b1)
        break;
      if (++waited > 200) begin
        fail($sformatf("read 0x%03h never accepted", address));
        break;
      end
    end
    read_accepted_at = cycle + 1;
    half_post();
    axi_arvalid = 1'b0;
    axi_araddr = 12'(random64(CORES));
    wait_read_response(address, data, response);
  endtask

  task automatic wait_read_response(input logic [11:0] address, output logic [31:0] data,
                                    output logic [1:0] response);
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_rready = (rready_delay == 0);
    forever begin
      half_pre();
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        if (axi_rready)
          break;
        waited++;
      end
      if (waited > 200 || cycle - read_accepted_at > 800) begin
        fail($sformatf("read 0x%03h: no response", address));
        break;
      end
      half_post();
      if (waited >= rready_delay)
        axi_rready = 1'b1;
    end
    half_post();
    axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write 0x%03h: response %b", address, response));
    if (address == SYNC_PERIOD)
      sync_period_now = (data[15:0] < 16) ? 16 : int'(data[15:0]);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read 0x%03h: response %b", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, data, expected, mask));
  endtask

  task automatic set_trace(bit on);
    write_register(CTRL, {31'b0, on});
    trace_on = on;
    if (!on)
      disable_at.push_back(write_accepted_at);
    add_segment(write_accepted_at, UNCERTAIN);
    add_segment(write_accepted_at + SETTLE, on ? ENABLED : DISABLED);
  endtask

  // DRAINING must stay high until phy_valid has been low for 3 clk_half
  // cycles. When a beat edge brings phy_valid low, STATUS is read at once,
  // so that it is sampled in the second clk_half cycle after that edge.
  // STATUS is polled otherwise only after 16 quiet clk_half cycles, which
  // keeps the read channel free for the tail of the last beat.
  int tail_checks = 0;

  task automatic wait_idle(int limit);
    logic [31:0] status;
    logic [1:0] response;
    int started = cycle;
    int first_beat = beats;
    int checked_beat = -1;
    int quiet = 0;
    forever begin
      half_post();
      if (clk_quarter_out === 1'b1 && beat_last != 0 && phy_valid === 4'b0000) begin
        checked_beat = beats + 1;
        read_from_here(STATUS, status, response);
        tail_checks++;
        if (status[1] !== 1'b1 || status[8] !== 1'b0)
          fail($sformatf("STATUS 0x%08h in the second clk_half cycle after phy_valid fell, expected DRAINING",
                         status));
        quiet = 0;
      end else if (phy_valid !== 4'b0000) begin
        quiet = 0;
      end else if (++quiet >= 16) begin
        read_from_here(STATUS, status, response);
        if (status[8] === 1'b1)
          break;
      end
      if (cycle - started > limit) begin
        fail($sformatf("STATUS.IDLE not set %0d cycles after trace disable, STATUS 0x%08h",
                       limit, status));
        break;
      end
    end
    if (status[7:4] !== 4'hf || status[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%08h when idle, expected ACTIVE and DRAINING low, EMPTY all high",
                     status));
    if (last_fall_beat > first_beat && last_fall_beat != checked_beat)
      fail($sformatf("the last beat of the drain left at beat %0d while STATUS was polled, so its tail went unchecked",
                     last_fall_beat));
  endtask

  // AXI PROTOCOL MONITOR

  logic bvalid_held;
  logic [1:0] bresp_held;
  logic rvalid_held;
  logic [31:0] rdata_held;
  logic [1:0] rresp_held;

  always @(negedge clk_core) begin
    if (clk_half_out === 1'b0 && divider_running_at >= 0 && cycle > divider_running_at) begin
      if (reset_low[1] && cycle - reset_low_since[1] >= 8) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          fail("an AXI ready is high while clk_half is in reset");
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail("an AXI response is pending while clk_half is in reset");
      end else if (!reset_low[1]) begin
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          fail("AXI handshake output unknown");
        if (bvalid_held === 1'b1 && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_held))
          fail("axi_bvalid or axi_bresp changed before axi_bready");
        if (rvalid_held === 1'b1 && (axi_rvalid !== 1'b1 || axi_rdata !== rdata_held
                                     || axi_rresp !== rresp_held))
          fail("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
        if (axi_bvalid === 1'b1 && (axi_awready === 1'b1 || axi_wready === 1'b1))
          fail("a write accepted while axi_bvalid is high");
        if (axi_rvalid === 1'b1 && axi_arready === 1'b1)
          fail("a read accepted while axi_rvalid is high");
      end
      bvalid_held = axi_bvalid & ~axi_bready;
      bresp_held = axi_bresp;
      rvalid_held = axi_rvalid & ~axi_rready;
      rdata_held = axi_rdata;
      rresp_held = axi_rresp;
    end
  end

  // SIDEBAND

  int trigger_first [$];                      // trigger bursts: first and last request cycle
  int trigger_last [$];
  int trigger_min [$];                        // packets expected in every core's stream
  int trigger_max [$];
  int flush_request [$];
  int flush_done [$];

  // Values put on sb_timestamp at a falling clk_core edge are sampled at the
  // clk_half edge two clk_core edges later, and the value names that edge.
  always @(negedge clk_core)
    if (clk_half_out === 1'b1)
      sb_timestamp = TIMESTAMP_BASE + 64'(TIMESTAMP_STEP) * 64'(cycle + 2);

  task automatic pulse_trigger(int pulses, int minimum, int maximum);
    half_post();
    trigger_first.push_back(cycle + 2);
    sb_trigger = 1'b1;
    repeat (pulses - 1)
      half_post();
    trigger_last.push_back(cycle + 2);
    trigger_min.push_back(minimum);
    trigger_max.push_back(maximum);
    half_post();
    sb_trigger = 1'b0;
  endtask

  task automatic pulse_flush(int pulses);
    half_post();
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0)
        half_post();
      flush_request.push_back(cycle + 2);
      sb_flush = 1'b1;
    end
    half_post();
    sb_flush = 1'b0;
  endtask

  task automatic wait_flush_done(int limit);
    int count = flush_done.size();
    int started = cycle;
    while (flush_done.size() == count && cycle - started < limit)
      half_pre();
    if (flush_done.size() == count)
      fail($sformatf("no sb_flush_done within %0d cycles of the flush request", limit));
  endtask

  logic flush_done_seen = 1'b0;

  always @(negedge clk_core) begin
    if (clk_half_out === 1'b0 && divider_running_at >= 0 && cycle > divider_running_at
        && !reset_low[1]) begin
      if ($isunknown(sb_flush_done))
        fail("sb_flush_done unknown");
      if (sb_flush_done === 1'b1) begin
        if (flush_done_seen)
          fail("sb_flush_done high for more than one clk_half cycle");
        flush_done.push_back(cycle + 1);
      end
      flush_done_seen = (sb_flush_done === 1'b1);
    end
  end

  // LANE MONITOR AND RECORD DECODER

  logic [31:0] words [$];
  logic [7:0] pending [CORES][$];
  logic [47:0] reference [CORES];
  bit reference_valid [CORES] = '{0, 0, 0, 0};
  bit expect_flag [CORES] = '{0, 0, 0, 0};
  event_t events [CORES][$];
  logic [79:0] packet_log [CORES][$];
  int records_seen [CORES] = '{0, 0, 0, 0};
  bit density_check = 1'b0;                   // a part record must be followed by a flagged one
  int short_record [CORES] = '{-1, -1, -1, -1};
  int short_count [CORES] = '{0, 0, 0, 0};

  logic [3:0] beat_last = '0;                 // phy_valid of the last beat sampled
  int last_fall_beat = -1;                    // last beat with phy_valid low after a high one
  bit lanes_quiet = 1'b0;                     // phy_valid must stay low
  bit lanes_frozen = 1'b0;                    // no lane may toggle at all
  bit lanes_checked = 1'b0;
  logic [127:0] lanes_before;
  int beats = 0;

  bit window_open = 1'b0;
  longint window_bytes = 0;
  int window_beats = 0;
  realtime window_start_ns;
  realtime window_end_ns;

  // FIFO WRITE TIMES
  // The simulator target binds a monitor into every slice, which reports each
  // record as the funnel pops it, with the clk_core edge at which each byte
  // reached the macro and whether it came through the skid buffer. Without the
  // monitor these queues stay empty and the FIFO write latency is not measured.

  int fifo_monitors = 0;
  int fifo_waiting [CORES] = '{0, 0, 0, 0};   // port writes not yet taken by a macro
  logic [7:0] popped_value [CORES][$];
  int popped_written [CORES][$];
  bit popped_carried [CORES][$];
  int pending_written [CORES][$];
  bit pending_carried [CORES][$];
  int records_untimed = 0;

  function automatic void fifo_monitor_bound();
    fifo_monitors++;
  endfunction

  function automatic void fifo_writes_waiting(int core, int count);
    fifo_waiting[core] = count;
  endfunction

  function automatic void fifo_byte_popped(int core, logic [7:0] value, int written, bit carried);
    popped_value[core].push_back(value);
    popped_written[core].push_back(written);
    popped_carried[core].push_back(carried);
  endfunction

  function automatic void fifo_record_popped(int core, int count);
    if (count != record_bytes || popped_value[core].size() % record_bytes != 0)
      fail($sformatf("core %0d: the FIFO monitor reports records of %0d bytes, the ID register %0d",
                     core, count, record_bytes));
  endfunction

  function automatic void drop_pending(int core);
    pending[core].delete();
    pending_written[core].delete();
    pending_carried[core].delete();
  endfunction

  // A record on the lanes takes its write times from the first popped record
  // with the same header and payload. Records popped ahead of it were lost to
  // a domain reset on their way out, and are dropped.
  function automatic void popped_times(int core, logic [7:0] record [], int count,
                                       output int written [], output bit carried []);
    int found = -1;
    written = new[count + 1];
    carried = new[count + 1];
    foreach (written[index]) begin
      written[index] = -1;
      carried[index] = 1'b0;
    end
    if (fifo_monitors == 0)
      return;
    for (int start = 0; start + record_bytes <= popped_value[core].size() && found < 0; start += record_bytes) begin
      bit same = 1'b1;
      for (int index = 0; index <= count; index++)
        if (popped_value[core][start + index] !== record[index])
          same = 1'b0;
      if (same)
        found = start;
    end
    if (found < 0) begin
      records_untimed++;
      return;
    end
    for (int index = 0; index <= count; index++) begin
      written[index] = popped_written[core][found + index];
      carried[index] = popped_carried[core][found + index];
    end
    repeat (found + record_bytes) begin
      void'(popped_value[core].pop_front());
      void'(popped_written[core].pop_front());
      void'(popped_carried[core].pop_front());
    end
  endfunction

  function automatic int packet_length(logic [7:0] header);
    if (header <= 8'h02)
      return 1;
    if (header == 8'h03 || header == 8'h04)
      return 9;
    if (header >= 8'h11 && header <= 8'h16)
      return 1 + int'(header - 8'h10);
    if (header >= 8'h19 && header <= 8'h1e)
      return 1 + int'(header - 8'h18);
    if (header >= 8'h80 && header <= 8'hbf)
      return 1;
    return 0;
  endfunction

  function automatic void add_event(int core, int kind, logic [63:0] value, logic [15:0] ctx,
                                    int length, logic [47:0] earlier, int at);
    event_t item;
    item.kind = kind;
    item.value = value;
    item.ctx = ctx;
    item.length = length;
    item.reference = earlier;
    item.cycle = at;
    item.written = -1;
    item.carried = 1'b0;
    if (fifo_monitors > 0) begin
      bit known = 1'b1;
      for (int index = 0; index < pending_written[core].size(); index++) begin
        known &= pending_written[core][index] >= 0;
        if (pending_written[core][index] > item.written)
          item.written = pending_written[core][index];
        item.carried |= pending_carried[core][index];
      end
      if (!known)
        item.written = -1;
    end
    events[core].push_back(item);
  endfunction

  function automatic void decode_packet(int core, int at);
    logic [7:0] header;
    logic [79:0] logged;
    int length;
    header = pending[core][0];
    length = pending[core].size();
    logged = '0;
    logged[79:72] = 8'(length);
    for (int index = 0; index < length; index++)
      logged[71 - 8 * index -: 8] = pending[core][index];
    check_no_pad(core, header, at);
    if (header != 8'h00)
      packet_log[core].push_back(logged);

    if (header == 8'h01) begin
      reference_valid[core] = 1'b0;
      add_event(core, OVERFLOW, '0, '0, 0, '0, at);
    end else if (header == 8'h02) begin
      add_event(core, TRIGGER, '0, '0, 0, '0, at);
    end else if (header == 8'h03) begin
      logic [63:0] value;
      for (int index = 0; index < 8; index++)
        value[8 * index +: 8] = pending[core][1 + index];
      add_event(core, TIMESTAMP, value, '0, 0, '0, at);
    end else if (header == 8'h04) begin
      logic [47:0] address;
      logic [15:0] context_id;
      for (int index = 0; index < 6; index++)
        address[8 * index +: 8] = pending[core][1 + index];
      context_id = {pending[core][8], pending[core][7]};
      reference[core] = address;
      reference_valid[core] = 1'b1;
      add_event(core, SYNC, 64'(address), context_id, 0, '0, at);
    end else if (header >= 8'h80) begin
      int count = int'(header[5:4]) + 1;
      for (int index = 0; index < count; index++)
        add_event(core, ATOM, 64'(header[index]), '0, 0, '0, at);
    end else if (header != 8'h00) begin
      int kind = (header < 8'h18) ? BRANCH : EXCEPTION;
      logic [47:0] address;
      if (!reference_valid[core]) begin
        fail($sformatf("core %0d: address packet 0x%02h with no reference", core, header));
        return;
      end
      address = reference[core];
      for (int index = 0; index < length - 1; index++)
        address[8 * index +: 8] = pending[core][1 + index];
      add_event(core, kind, 64'(address), '0, length - 1, reference[core], at);
      reference[core] = address;
    end
  endfunction

  function automatic void decode_record(logic [7:0] record [], int at);
    int core;
    bit flagged;
    int count;
    int overflows;
    int written [];
    bit carried [];
    // Bytes after the payload count are stale, and unknown in a four-state
    // run where the macro word was never written, so only the header and
    // payload must be known.
    if ($isunknown(record[0])) begin
      fail($sformatf("record header unknown at lane cycle %0d", at));
      return;
    end
    core = int'(record[0][7:6]);
    flagged = record[0][5];
    count = int'(record[0][4:0]);
    records_seen[core]++;
    if (count < 1 || count > record_bytes - 1) begin
      fail($sformatf("core %0d: record header 0x%02h has payload count %0d", core, record[0], count));
      return;
    end
    if (expect_flag[core] && !flagged)
      fail($sformatf("core %0d: first record after a domain reset has no overflow flag", core));
    if (short_record[core] >= 0 && !flagged)
      fail($sformatf("core %0d: record of %0d payload bytes published at lane cycle %0d under load, with no loss after it",
                     core, short_count[core], short_record[core]));
    short_record[core] = (density_check && count < record_bytes - 1) ? at : -1;
    short_count[core] = count;
    expect_flag[core] = 1'b0;
    if (flagged) begin
      drop_pending(core);
      reference_valid[core] = 1'b0;
    end
    popped_times(core, record, count, written, carried);
    for (int index = 1; index <= count; index++)
      if ($isunknown(record[index])) begin
        fail($sformatf("core %0d: payload byte %0d unknown at lane cycle %0d", core, index, at));
        return;
      end
    if (flagged && record[1] != 8'h01)
      fail($sformatf("core %0d: record with the overflow flag starts with packet 0x%02h, not an overflow",
                     core, record[1]));
    overflows = 0;
    for (int index = 1; index <= count; index++) begin
      int length;
      pending[core].push_back(record[index]);
      pending_written[core].push_back(written[index]);
      pending_carried[core].push_back(carried[index]);
      length = packet_length(pending[core][0]);
      if (length == 0) begin
        fail($sformatf("core %0d: reserved packet header 0x%02h", core, pending[core][0]));
        drop_pending(core);
      end else if (pending[core].size() == length) begin
        if (pending[core][0] == 8'h01) begin
          overflows++;
          if (!flagged)
            fail($sformatf("core %0d: overflow packet in a record without the overflow flag", core));
        end
        decode_packet(core, at);
        drop_pending(core);
      end
    end
    if (flagged && overflows == 0)
      fail($sformatf("core %0d: record with the overflow flag holds no overflow packet", core));
  endfunction

  function automatic int trigger_events(int core);
    int count = 0;
    for (int number = 0; number < events[core].size(); number++)
      if (events[core][number].kind == TRIGGER)
        count++;
    return count;
  endfunction

  function automatic bit any_reset_settled();
    for (int domain = 0; domain < 3; domain++)
      if (reset_low[domain] && cycle - reset_low_since[domain] >= SETTLE)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk_core) begin
    if (clk_half_out === 1'b0 && clk_quarter_out === 1'b0 && lanes_checked) begin
      logic [31:0] lane [4];
      lane[0] = phy_lane0;
      lane[1] = phy_lane1;
      lane[2] = phy_lane2;
      lane[3] = phy_lane3;
      beats++;
      // A domain reset makes the export drop a part record, so the words
      // of one already on the lanes are dropped too.
      if (any_reset_settled())
        words.delete();
      if ($isunknown(phy_valid)) begin
        fail($sformatf("phy_valid is %b", phy_valid));
      end else begin
        if (!(phy_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          fail($sformatf("phy_valid %b is not filled from lane 0", phy_valid));
        if (phy_valid != 0 && any_reset_settled())
          fail($sformatf("phy_valid %b while a domain is in reset", phy_valid));
        if (lanes_quiet && phy_valid != 0)
          fail($sformatf("phy_valid %b while no record may leave", phy_valid));
        if (lanes_frozen && {phy_lane3, phy_lane2, phy_lane1, phy_lane0} !== lanes_before)
          fail("lane words toggle while trace is disabled and idle");
        if (window_open) begin
          window_bytes += 4 * $countones(phy_valid);
          window_beats++;
        end
        for (int index = 0; index < 4; index++)
          if (phy_valid[index])
            words.push_back(lane[index]);
        while (words.size() >= record_bytes / 4) begin
          logic [7:0] record [];
          record = new[record_bytes];
          for (int word = 0; word < record_bytes / 4; word++) begin
            automatic logic [31:0] value = words.pop_front();
            for (int part = 0; part < 4; part++)
              record[4 * word + part] = value[8 * part +: 8];
          end
          decode_record(record, cycle);
        end
      end
      lanes_before = {phy_lane3, phy_lane2, phy_lane1, phy_lane0};
      if (beat_last != 0 && phy_valid === 4'b0000)
        last_fall_beat = beats;
      beat_last = phy_valid;
    end
  end

  // PAD BYTES

  // Packets: the encoder never emits pad, although the decoder skips it.
  int pad_count [CORES] = '{0, 0, 0, 0};

  function automatic void check_no_pad(int core, logic [7:0] header, int at);
    if (header != 8'h00)
      return;
    pad_count[core]++;
    if (pad_count[core] == 1)
      fail($sformatf("core %0d: pad byte in the payload at lane cycle %0d, and the encoder never emits pad",
                     core, at));
  endfunction

  // RESETS

  task automatic power_on();
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_quarter_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    divider_running_at = cycle + 6;
    wait_cycles(12);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    for (int domain = 0; domain < 3; domain++)
      reset_low[domain] = 1'b0;
    wait_cycles(4 * SETTLE);
    lanes_before = {phy_lane3, phy_lane2, phy_lane1, phy_lane0};
    lanes_checked = 1'b1;
  endtask

  // Asserts one domain reset at a falling clk_core edge for the given
  // number of core cycles. The release falls in the middle of a clk_half
  // cycle, so the first clk_half edge after it is a full cycle away.
  task automatic assert_reset(int domain, int length);
    int asserted;
    half_post();
    asserted = cycle + 1;
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_half_n = 1'b0;
      default: rst_quarter_n = 1'b0;
    endcase
    reset_low[domain] = 1'b1;
    reset_low_since[domain] = cycle;
    reset_assert.push_back(asserted);
    add_segment(asserted, UNCERTAIN);
    add_segment(asserted + 4, DISABLED);
    wait_cycles(length - 1);
    half_post();
  endtask

  function automatic void release_reset(int domain);
    int released = cycle + 1;
    case (domain)
      0: rst_core_n = 1'b1;
      1: rst_half_n = 1'b1;
      default: rst_quarter_n = 1'b1;
    endcase
    reset_low[domain] = 1'b0;
    reset_release.push_back(released);
    if (domain == 1) begin
      trace_on = 1'b0;
      sync_period_now = 256;
    end
    add_segment(released, UNCERTAIN);
    add_segment(released + SETTLE, trace_on ? ENABLED : DISABLED);
    for (int core = 0; core < CORES; core++)
      expect_flag[core] = 1'b1;
  endfunction

  // STREAM CHECKS

  int lost [CORES] = '{0, 0, 0, 0};
  int lost_read [CORES] = '{-1, -1, -1, -1};
  int done_at [CORES][$];                     // lane sample that completed each group
  int written_at [CORES][$];                  // macro write of each group's last byte
  bit spilled [CORES][$];                     // a byte of the group came through the skid buffer
  bit unwritten [CORES][$];                   // a byte of the group has no known write
  int traced [CORES][$];                      // groups in stream order
  int trigger_position [CORES][$];            // traced groups started before each trigger
  int far_patterns [CORES] = '{0, 0, 0, 0};
  int period_checks [CORES] = '{0, 0, 0, 0};
  int no_loss_from = -1;                      // groups retired in this window must all be traced
  int no_loss_to = -1;
  int deadline_from [$];                      // groups retired this long before ...
  int deadline_to [$];                        // ... must have left by then
  int latency_from = -1;
  int latency_to = -1;
  int latency_worst = 0;

  function automatic string describe(event_t item);
    case (item.kind)
      ATOM: return item.value[0] ? "atom E" : "atom N";
      BRANCH: return $sformatf("branch 0x%012h (%0d bytes)", item.value[47:0], item.length);
      EXCEPTION: return $sformatf("exception 0x%012h (%0d bytes)", item.value[47:0], item.length);
      SYNC: return $sformatf("sync 0x%012h ctx 0x%04h", item.value[47:0], item.ctx);
      TIMESTAMP: return $sformatf("timestamp 0x%016h", item.value);
      OVERFLOW: return "overflow";
      default: return "trigger";
    endcase
  endfunction

  function automatic string expected_text(group_t group, int position);
    if (position < atom_count(group))
      return atom_value(group, position) ? "atom E" : "atom N";
    return $sformatf("%s 0x%012h", (address_kind(group) == BRANCH) ? "branch" : "exception",
                     group.target);
  endfunction

  // A group's bytes are its sync, its atoms and its address packet. The
  // overflow and timestamp packets around a sync group are not counted.
  function automatic void note_written(int core, int index, event_t item);
    if (item.written < 0)
      unwritten[core][index] = 1'b1;
    else if (item.written > written_at[core][index])
      written_at[core][index] = item.written;
    spilled[core][index] |= item.carried;
  endfunction

  function automatic void check_core(int core);
    int next_group = 0;
    int current = -1;
    int position = 0;
    bit synced = 1'b0;
    bit expect_sync = 1'b0;
    bit timestamp_due = 1'b0;
    int sync_group = -1;
    int last_sync = -1;
    bit regular = 1'b0;
    bit after_overflow = 1'b0;
    int overflow_sync = -1;
    logic [63:0] last_timestamp = '0;
    int group_count = groups[core].size();
    int core_errors = errors;

    done_at[core].delete();
    written_at[core].delete();
    spilled[core].delete();
    unwritten[core].delete();
    for (int index = 0; index < group_count; index++) begin
      done_at[core].push_back(-1);
      written_at[core].push_back(-1);
      spilled[core].push_back(1'b0);
      unwritten[core].push_back(1'b0);
    end

    for (int number = 0; number < events[core].size(); number++) begin
      event_t item = events[core][number];
      if (errors - core_errors > 8)
        break;
      case (item.kind)
        OVERFLOW: begin
          if (expect_sync)
            fail($sformatf("core %0d: overflow again before the sync of the last one", core));
          if (current >= 0 && !truncatable(groups[core][current].retire))
            fail($sformatf("core %0d: overflow cuts group %0d (pc 0x%012h) part way",
                           core, current, groups[core][current].pc));
          if (timestamp_due && !truncatable(groups[core][sync_group].retire))
            fail($sformatf("core %0d: overflow before the timestamp of the sync of group %0d",
                           core, sync_group));
          current = -1;
          expect_sync = 1'b1;
          synced = 1'b0;
          timestamp_due = 1'b0;
          regular = 1'b0;
        end

        SYNC: begin
          int found = -1;
          if (timestamp_due)
            fail($sformatf("core %0d: sync before the timestamp of the sync of group %0d",
                           core, sync_group));
          if (current >= 0 && !expect_sync)
            fail($sformatf("core %0d: sync cuts group %0d part way with no overflow", core, current));
          for (int index = next_group; index < group_count; index++)
            if (groups[core][index].pc == item.value[47:0]) begin
              found = index;
              break;
            end
          if (found < 0) begin
            fail($sformatf("core %0d: %s at lane cycle %0d is no group still to come (duplicate or corrupt)",
                           core, describe(item), item.cycle));
            continue;
          end
          for (int index = next_group; index < found; index++) begin
            int status = status_of(groups[core][index].retire);
            if (status == ENABLED) begin
              regular = 1'b0;
              if (groups[core][index].retire >= no_loss_from && groups[core][index].retire <= no_loss_to)
                fail($sformatf("core %0d: group %0d retired at %0d dropped while the FIFO was far from full",
                               core, index, groups[core][index].retire));
              if (expect_sync)
                lost[core]++;
              else if (event_count(groups[core][index]) > 0)
                fail($sformatf("core %0d: group %0d (pc 0x%012h, retired at %0d) lost with no overflow mark",
                               core, index, groups[core][index].pc, groups[core][index].retire));
            end else if (event_count(groups[core][index]) > 0) begin
              regular = 1'b0;
            end
          end
          if (groups[core][found].ctx !== item.ctx)
            fail($sformatf("core %0d: sync of group %0d has ctx 0x%04h, expected 0x%04h",
                           core, found, item.ctx, groups[core][found].ctx));
          if (status_of(groups[core][found].retire) == DISABLED)
            fail($sformatf("core %0d: group %0d retired at %0d traced while trace was off",
                           core, found, groups[core][found].retire));
          if (regular && last_sync >= 0
              && groups[core][found].sync_period == groups[core][last_sync].sync_period
              && !boundary_between(groups[core][last_sync].retire, groups[core][found].retire)) begin
            int distance = found - last_sync;
            int period = groups[core][found].sync_period;
            period_checks[core]++;
            if (distance != period)
              fail($sformatf("core %0d: sync at group %0d comes %0d groups after the last, SYNC_PERIOD acts as %0d",
                             core, found, distance, period));
          end
          after_overflow = expect_sync;
          overflow_sync = expect_sync ? found : -1;
          regular = 1'b1;
          last_sync = found;
          sync_group = found;
          timestamp_due = 1'b1;
          expect_sync = 1'b0;
          synced = 1'b1;
          traced[core].push_back(found);
          note_written(core, found, item);
          current = (event_count(groups[core][found]) > 0) ? found : -1;
          position = 0;
          next_group = found + 1;
        end

        TIMESTAMP: begin
          if (!timestamp_due) begin
            fail($sformatf("core %0d: timestamp with no sync before it", core));
          end else begin
            logic [63:0] offset = item.value - TIMESTAMP_BASE;
            int sampled = int'(offset / TIMESTAMP_STEP);
            int retire = groups[core][sync_group].retire;
            if (item.value < TIMESTAMP_BASE || offset % TIMESTAMP_STEP != 0)
              fail($sformatf("core %0d: timestamp 0x%016h was never on sb_timestamp", core, item.value));
            else if (sampled < retire - TIMESTAMP_EARLY || sampled > retire + TIMESTAMP_LATE)
              fail($sformatf("core %0d: timestamp of sync group %0d sampled at cycle %0d, group retired at %0d",
                             core, sync_group, sampled, retire));
            if (item.value < last_timestamp)
              fail($sformatf("core %0d: timestamp 0x%016h after 0x%016h", core, item.value, last_timestamp));
            last_timestamp = item.value;
          end
          timestamp_due = 1'b0;
        end

        TRIGGER: begin
          if (expect_sync)
            fail($sformatf("core %0d: trigger between an overflow and its sync", core));
          trigger_position[core].push_back(traced[core].size());
          if (current < 0 && overflow_sync >= 0 && traced[core].size() > 0
              && traced[core][traced[core].size() - 1] == overflow_sync)
            far_patterns[core]++;
        end

        default: begin
          group_t group;
          int kind;
          if (expect_sync) begin
            fail($sformatf("core %0d: %s between an overflow and its sync", core, describe(item)));
            continue;
          end
          if (!synced) begin
            fail($sformatf("core %0d: %s before any sync", core, describe(item)));
            continue;
          end
          if (current < 0) begin
            int index = next_group;
            while (index < group_count && event_count(groups[core][index]) == 0)
              index++;
            if (index == group_count) begin
              fail($sformatf("core %0d: %s after the last group", core, describe(item)));
              continue;
            end
            current = index;
            position = 0;
            next_group = index + 1;
            traced[core].push_back(current);
            if (status_of(groups[core][current].retire) == DISABLED)
              fail($sformatf("core %0d: group %0d retired at %0d traced while trace was off",
                             core, current, groups[core][current].retire));
            overflow_sync = -1;
          end
          if (timestamp_due && current != sync_group) begin
            fail($sformatf("core %0d: no timestamp after the sync of group %0d", core, sync_group));
            timestamp_due = 1'b0;
          end
          group = groups[core][current];
          kind = (position < atom_count(group)) ? ATOM : address_kind(group);
          if (item.kind != kind
              || (kind == ATOM && item.value[0] != atom_value(group, position))
              || (kind != ATOM && item.value[47:0] != group.target)) begin
            fail($sformatf("core %0d: group %0d (pc 0x%012h, retired at %0d) event %0d: expected %s, seen %s at lane cycle %0d",
                           core, current, group.pc, group.retire, position,
                           expected_text(group, position), describe(item), item.cycle));
          end else if (kind != ATOM && item.length != shortest_length(item.reference, item.value[47:0])) begin
            fail($sformatf("core %0d: group %0d: %s against reference 0x%012h, %0d bytes needed",
                           core, current, describe(item), item.reference,
                           shortest_length(item.reference, item.value[47:0])));
          end
          if (kind != ATOM && current == overflow_sync
              && (item.length != 6 || !differs_everywhere(group.pc, group.target)))
            overflow_sync = -1;
          note_written(core, current, item);
          position++;
          if (position == event_count(group)) begin
            done_at[core][current] = item.cycle;
            current = -1;
          end
        end
      endcase
    end

    if (current >= 0 && !truncatable(groups[core][current].retire))
      fail($sformatf("core %0d: stream ends part way through group %0d", core, current));
    if (timestamp_due)
      fail($sformatf("core %0d: stream ends with no timestamp after the sync of group %0d", core, sync_group));
    for (int index = (current < 0) ? next_group : current + 1; index < group_count; index++)
      if (status_of(groups[core][index].retire) == ENABLED && event_count(groups[core][index]) > 0) begin
        fail($sformatf("core %0d: group %0d (pc 0x%012h, retired at %0d) missing at the end of the stream",
                       core, index, groups[core][index].pc, groups[core][index].retire));
        break;
      end
  endfunction

  function automatic bit differs_everywhere(logic [47:0] first, logic [47:0] second);
    for (int index = 0; index < 6; index++)
      if (first[8 * index +: 8] == second[8 * index +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // Each trigger packet answers the request bursts whose window holds its
  // place among the traced groups. It must follow every group retired
  // before the request reached the slice, and precede the second group
  // retired well after it (the first may be the one that ends an
  // overflow). Requests held together through a long overflow share one
  // packet, so a packet may answer several bursts.
  function automatic void check_triggers(int core);
    int count [$];
    int core_errors = errors;
    foreach (trigger_first[burst])
      count.push_back(0);
    for (int number = 0; number < trigger_position[core].size(); number++) begin
      int place = trigger_position[core][number];
      bit answered = 1'b0;
      foreach (trigger_first[burst]) begin
        bit after_earlier;
        int late = 0;
        after_earlier = (place >= traced[core].size())
                        || groups[core][traced[core][place]].retire > trigger_first[burst] - 4;
        for (int index = 0; index < place; index++)
          if (groups[core][traced[core][index]].retire >= trigger_last[burst] + SETTLE)
            late++;
        if (after_earlier && late <= 1 && count[burst] < trigger_max[burst]) begin
          count[burst]++;
          answered = 1'b1;
        end
      end
      if (!answered)
        fail($sformatf("core %0d: trigger packet after %0d traced groups answers no trigger request",
                       core, place));
    end
    foreach (trigger_first[burst])
      if (count[burst] < trigger_min[burst] && !trigger_cleared(core, burst))
        fail($sformatf("core %0d: %0d trigger packets for the request at cycle %0d, expected %0d to %0d",
                       core, count[burst], trigger_first[burst], trigger_min[burst], trigger_max[burst]));
    if (errors != core_errors) begin
      string places = "";
      for (int number = 0; number < trigger_position[core].size(); number++) begin
        int place = trigger_position[core][number];
        places = {places, $sformatf(" %0d(after %0d)", place,
                                    (place > 0) ? groups[core][traced[core][place - 1]].retire : -1)};
      end
      $display("core %0d: trigger requests at %p, packets after traced groups:%s", core, trigger_first, places);
    end
  endfunction

  // A trigger still held when trace is disabled is cleared. It was held
  // until then if no group of the core was traced between the request and
  // the first disable after it.
  function automatic bit trigger_cleared(int core, int burst);
    foreach (disable_at[number])
      if (disable_at[number] > trigger_first[burst]) begin
        for (int index = 0; index < traced[core].size(); index++)
          if (groups[core][traced[core][index]].retire >= trigger_first[burst] - 4
              && groups[core][traced[core][index]].retire <= disable_at[number])
            return 1'b0;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Requests that meet while a flush is in progress merge, so every
  // request must be followed by a done, and every done must follow a
  // request made since the one before it.
  function automatic bit flush_cancelled(int request);
    int done = 1 << 30;
    foreach (flush_done[index])
      if (flush_done[index] > request) begin
        done = flush_done[index];
        break;
      end
    foreach (reset_assert[index])
      if (reset_assert[index] >= request && reset_assert[index] < done)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_flushes();
    int previous = -1;
    foreach (flush_done[index]) begin
      bit asked = 1'b0;
      foreach (flush_request[number])
        if (flush_request[number] > previous && flush_request[number] < flush_done[index]
            && !flush_cancelled(flush_request[number]))
          asked = 1'b1;
      if (!asked)
        fail($sformatf("sb_flush_done at cycle %0d answers no flush request", flush_done[index]));
      previous = flush_done[index];
    end
    foreach (flush_request[number]) begin
      int done = -1;
      if (flush_cancelled(flush_request[number]))
        continue;
      foreach (flush_done[index])
        if (flush_done[index] > flush_request[number]) begin
          done = flush_done[index];
          break;
        end
      if (done < 0) begin
        fail($sformatf("no sb_flush_done for the flush request at cycle %0d", flush_request[number]));
        continue;
      end
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < groups[core].size(); index++)
          if (groups[core][index].retire <= flush_request[number] - FLUSH_MARGIN
              && done_at[core][index] > done)
            fail($sformatf("core %0d: group %0d retired at %0d left at %0d, after sb_flush_done at %0d for the request at %0d",
                           core, index, groups[core][index].retire, done_at[core][index], done,
                           flush_request[number]));
    end
    $display("flush requests at %p, done at %p", flush_request, flush_done);
    foreach (deadline_from[number])
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < groups[core].size(); index++)
          if (groups[core][index].retire <= deadline_from[number] - FLUSH_MARGIN
              && done_at[core][index] > deadline_to[number])
            fail($sformatf("core %0d: group %0d retired at %0d left at %0d, after the trace disable at %0d should have sent it",
                           core, index, groups[core][index].retire, done_at[core][index], deadline_from[number]));
  endfunction

  // Only groups that retire alone are timed, at least LONE_GAP cycles after
  // the last one of their core, because a run of groups queues one record
  // per cycle behind a lane that takes one record per clk_quarter cycle.
  function automatic void check_latency();
    int timed = 0;
    int bound = LATENCY_BOUND + ((record_bytes == 16) ? 0 : LATENCY_PACKED);
    for (int core = 0; core < CORES; core++) begin
      int previous = -1000;
      for (int index = 0; index < groups[core].size(); index++) begin
        int retire = groups[core][index].retire;
        int latency = done_at[core][index] - retire;
        bit lone = retire - previous >= LONE_GAP;
        previous = retire;
        if (retire < latency_from || retire > latency_to || !lone
            || event_count(groups[core][index]) == 0 || done_at[core][index] < 0)
          continue;
        timed++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > bound)
          fail($sformatf("core %0d: group %0d retired at %0d reached the lanes %0d cycles later, bound %0d",
                         core, index, retire, latency, bound));
      end
    end
    $display("retire to lane latency of %0d lone groups: worst %0d clk_core cycles, bound %0d",
             timed, latency_worst, bound);
    if (timed < 16 * CORES)
      fail($sformatf("only %0d lone groups timed", timed));
  endfunction

  // Every traced group is timed from its retire edge to the macro write of
  // its last byte. Only a group none of whose bytes came through the skid
  // buffer is held to the bound.
  function automatic void check_fifo_latency();
    int timed = 0;
    int timed_spilled = 0;
    int untimed = 0;
    int best = -1;
    int worst = -1;
    int worst_spilled = -1;
    if (fifo_monitors == 0) begin
      $display("retire to FIFO write: not measured, no FIFO write monitor in this build");
      return;
    end
    if (fifo_monitors != CORES)
      fail($sformatf("%0d FIFO write monitors bound, expected %0d", fifo_monitors, CORES));
    for (int core = 0; core < CORES; core++) begin
      if (fifo_waiting[core] != 0)
        fail($sformatf("core %0d: %0d FIFO port writes never reached a macro", core, fifo_waiting[core]));
      for (int index = 0; index < groups[core].size(); index++) begin
        int latency = written_at[core][index] - groups[core][index].retire;
        if (unwritten[core][index]) begin
          untimed++;
          continue;
        end
        if (written_at[core][index] < 0)
          continue;
        if (latency < 0)
          fail($sformatf("core %0d: group %0d retired at %0d written to the FIFO at %0d, before it retired",
                         core, index, groups[core][index].retire, written_at[core][index]));
        if (spilled[core][index]) begin
          timed_spilled++;
          if (latency > worst_spilled)
            worst_spilled = latency;
          continue;
        end
        timed++;
        if (best < 0 || latency < best)
          best = latency;
        if (latency > worst)
          worst = latency;
        if (latency > FIFO_WRITE_BOUND)
          fail($sformatf("core %0d: group %0d retired at %0d written to the FIFO %0d cycles later with no spill, bound %0d",
                         core, index, groups[core][index].retire, latency, FIFO_WRITE_BOUND));
      end
    end
    $display("retire to FIFO write: %0d groups without a spill, best %0d, worst %0d clk_core cycles, bound %0d; %0d with a spill, worst %0d; %0d not timed, %0d lane records unmatched",
             timed, best, worst, FIFO_WRITE_BOUND, timed_spilled, worst_spilled, untimed, records_untimed);
  endfunction

  // FLUSH COMPLETION BOUNDS
  // Specification, Flush: sb_flush_done comes 2 beats after the last record
  // of a snapshot taken at most 10 clk_half edges after the request, and
  // that snapshot holds every record published before or by the request.
  // A group without a spill is in the macro 8 cycles after its retire edge
  // and a flush publishes 6 cycles after the request edge at the earliest,
  // so every group retired 2 cycles before that edge is in the snapshot.

  localparam int FLUSH_PUBLISHED = 2;         // groups retired this long before the request edge are in its records
  localparam int FLUSH_SNAPSHOT = 20;         // request edge to the snapshot, 10 clk_half edges
  localparam int FLUSH_TAIL = 8;              // 2 beats
  localparam int FLUSH_SLACK = 24;            // tracking and done registers, and records queued behind the last
  localparam int FLUSH_DRAIN = 12;            // DRAINING falls 3 clk_half cycles after phy_valid is registered low

  // records on the lanes by core, with the edge of their first beat
  logic [31:0] flush_words [$];
  int flush_word_edge [$];                    // clk_core edge that put the word on the lanes
  int lane_record_core [$];
  int lane_record_taken [$];                  // edge of the record's first beat
  int lane_record_sampled [$];                // lane sample of its last beat, as done_at counts it

  always @(negedge clk_core) begin
    if (clk_half_out === 1'b0 && clk_quarter_out === 1'b0 && lanes_checked) begin
      logic [31:0] lane [4];
      lane[0] = phy_lane0;
      lane[1] = phy_lane1;
      lane[2] = phy_lane2;
      lane[3] = phy_lane3;
      if (any_reset_settled()) begin
        flush_words.delete();
        flush_word_edge.delete();
      end
      if (!$isunknown(phy_valid))
        for (int index = 0; index < 4; index++)
          if (phy_valid[index]) begin
            flush_words.push_back(lane[index]);
            flush_word_edge.push_back(cycle - 3);   // the clk_quarter edge 3 clk_core edges before the sample
          end
      while (flush_words.size() >= record_bytes / 4) begin
        lane_record_core.push_back($isunknown(flush_words[0][7:6]) ? -1 : int'(flush_words[0][7:6]));
        lane_record_taken.push_back(flush_word_edge[0]);
        lane_record_sampled.push_back(cycle);
        repeat (record_bytes / 4) begin
          void'(flush_words.pop_front());
          void'(flush_word_edge.pop_front());
        end
      end
    end
  end

  // first beat of the core's record that ended at a lane sample
  function automatic int record_taken_at(int core, int sampled);
    int taken = -1;
    foreach (lane_record_sampled[index])
      if (lane_record_core[index] == core && lane_record_sampled[index] == sampled
          && (taken < 0 || lane_record_taken[index] < taken))
        taken = lane_record_taken[index];
    return taken;
  endfunction

  // A done answers the requests made at least a snapshot before it, since
  // one made later cannot have been merged. The upper bound takes, on each
  // core, every record ahead of the first one that holds a group retired
  // after the snapshot, because only those can be in it.
  function automatic void check_flush_bounds();
    int previous = -1000;
    int checked = 0;
    int least_after = 1 << 30;
    int least_inside = 1 << 30;
    foreach (flush_done[number]) begin
      int done = flush_done[number];
      int done_edge = done - 2;               // clk_half edge that raised sb_flush_done
      int request = -1;
      int needed = -1;
      int latest = -1;
      int bound;
      bit disabled;
      // last request answered
      foreach (flush_request[index])
        if (flush_request[index] > previous - FLUSH_SNAPSHOT && flush_request[index] <= done - FLUSH_SNAPSHOT
            && !flush_cancelled(flush_request[index]))
          request = flush_request[index];
      previous = done;
      if (request < 0)
        continue;
      checked++;

      // last record needed, and last record the snapshot can hold
      for (int core = 0; core < CORES; core++) begin
        int first_late = 1 << 30;
        for (int index = 0; index < groups[core].size(); index++) begin
          int retire = groups[core][index].retire;
          if (done_at[core][index] < 0)
            continue;
          if (retire <= request - FLUSH_PUBLISHED) begin
            int taken = record_taken_at(core, done_at[core][index]);
            if (taken > needed)
              needed = taken;
          end else if (retire > request + FLUSH_SNAPSHOT && done_at[core][index] < first_late) begin
            first_late = done_at[core][index];
          end
        end
        foreach (lane_record_sampled[index])
          if (lane_record_core[index] == core && lane_record_sampled[index] < first_late
              && lane_record_taken[index] > latest)
            latest = lane_record_taken[index];
      end

      // With trace disabled the done also waits for DRAINING, which falls
      // only once the records after the snapshot have left too.
      disabled = status_of(request) != ENABLED || boundary_between(request, done);
      if (disabled)
        foreach (lane_record_sampled[index])
          if (lane_record_sampled[index] < done && lane_record_taken[index] > latest)
            latest = lane_record_taken[index];
      bound = ((latest > request + FLUSH_SNAPSHOT) ? latest : request + FLUSH_SNAPSHOT)
              + FLUSH_TAIL + FLUSH_SLACK + (disabled ? FLUSH_DRAIN : 0);

      if (needed >= 0 && done_edge - needed < least_after)
        least_after = done_edge - needed;
      if (bound - done_edge < least_inside)
        least_inside = bound - done_edge;
      if (needed >= 0 && done_edge < needed + FLUSH_TAIL)
        fail($sformatf("sb_flush_done at %0d for the flush request at %0d rose %0d clk_core cycles after the beat that took its last record at %0d, at least %0d expected",
                       done, request, done_edge - needed, needed, FLUSH_TAIL));
      if (done_edge > bound)
        fail($sformatf("sb_flush_done at %0d for the flush request at %0d rose after %0d, the bound from its snapshot and its last possible record taken at %0d",
                       done, request, bound, latest));
    end
    if (checked > 0)
      $display("flush completion: %0d sb_flush_done pulses checked, least %0d cycles after the take of the last record needed, least %0d inside the upper bound",
               checked, least_after, least_inside);
  endfunction

  // AXI PORTS IN A CLK_HALF RESET
  // Specification, Resets: the reset is seen two clk_half edges after the
  // pin is asserted and left two edges after it is released, and no ready
  // or response is high in between. The pin is taken at the rising clk_core
  // edge, since the bench drives it at the falling one.
  logic half_pin_at_edge = 1'b0;
  logic half_reset_first = 1'b0;
  logic half_reset_seen = 1'b0;

  always @(posedge clk_core)
    half_pin_at_edge <= rst_half_n;

  always @(negedge clk_core) begin
    if (divider_running_at >= 0 && cycle > divider_running_at) begin
      if (clk_half_out === 1'b1) begin
        half_reset_seen = half_reset_first;
        half_reset_first = !half_pin_at_edge;
      end else if (half_reset_seen) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          fail($sformatf("awready %b, wready %b, arready %b in a clk_half cycle that the reset on rst_half_n holds",
                         axi_awready, axi_wready, axi_arready));
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail($sformatf("bvalid %b, rvalid %b in a clk_half cycle that the reset on rst_half_n holds",
                         axi_bvalid, axi_rvalid));
      end
    end
  end

  // A read and a write are presented the given number of clk_half cycles
  // after rst_half_n falls and held through the reset. Both must wait for
  // its end and be accepted then.
  task automatic access_into_half_reset(int lead, logic [31:0] value);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int read_at = -1;
    int write_at = -1;
    fork
      assert_reset(1, 24);
      begin
        wait (rst_half_n === 1'b0);
        repeat (lead)
          half_post();
        axi_arvalid = 1'b1;
        axi_araddr = CLOSE_CYCLES;
        axi_awvalid = 1'b1;
        axi_awaddr = CLOSE_CYCLES;
        axi_wvalid = 1'b1;
        axi_wdata = value;
        axi_wstrb = 4'hf;
      end
    join
    release_reset(1);
    for (int waited = 0; waited < 12 && (read_at < 0 || write_at < 0); waited++) begin
      half_pre();
      if (read_at < 0 && axi_arready === 1'b1)
        read_at = cycle + 1;
      if (write_at < 0 && axi_awready === 1'b1 && axi_wready === 1'b1)
        write_at = cycle + 1;
      half_post();
      if (read_at >= 0)
        axi_arvalid = 1'b0;
      if (write_at >= 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (read_at < 0 || write_at < 0) begin
      fail($sformatf("read or write held through a clk_half reset from %0d clk_half cycles after rst_half_n fell not accepted after it",
                     lead));
      return;
    end
    read_accepted_at = read_at;
    write_accepted_at = write_at;
    fork
      wait_read_response(CLOSE_CYCLES, data, read_response);
      wait_write_response(CLOSE_CYCLES, write_response);
    join
    if (read_response !== OKAY || write_response !== OKAY)
      fail($sformatf("read and write held through a clk_half reset answered %b and %b", read_response, write_response));
    expect_register(CLOSE_CYCLES, value, 32'hff);
  endtask

  // WRITE DECODE
  // Interface, AXI4-Lite slave: a register changes only by an accepted
  // write to its own address. The data is presented ahead of its address,
  // while the idle address bus still holds the address of another register.
  task automatic write_data_ahead(logic [11:0] idle_address, logic [11:0] address, logic [31:0] data,
                                  int lead, output logic [1:0] response);
    int waited = 0;
    half_post();
    axi_awaddr = idle_address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    repeat (lead)
      half_post();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    do begin
      half_pre();
      if (++waited > 200) begin
        fail($sformatf("write 0x%03h with its data ahead never accepted", address));
        break;
      end
    end while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
    write_accepted_at = cycle + 1;
    half_post();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    wait_write_response(address, response);
  endtask

  // DIRECTED CASES

  logic [143:0] case_groups [0:255];
  logic [79:0] case_packets [0:255];

  task automatic load_directed(int core);
    for (int index = 0; index < 256; index++) begin
      group_t group;
      logic [143:0] line = case_groups[index];
      if (line[143:128] == 16'hffff)
        break;
      group.valid = 1'b1;
      group.delay = int'(line[143:128]);
      group.excp = line[118];
      group.br_indirect = line[117:116];
      group.br_taken = line[115:114];
      group.br_valid = line[113:112];
      group.ctx = line[111:96];
      group.pc = line[95:48];
      group.target = line[47:0];
      directed[core].push_back(group);
    end
    countdown[core] = 0;
    traffic[core] = DIRECTED;
  endtask

  function automatic void check_directed_packets(int core);
    int expected_count = 0;
    while (expected_count < 256 && case_packets[expected_count][79:72] != 8'h00)
      expected_count++;
    if (packet_log[core].size() != expected_count)
      fail($sformatf("core %0d: %0d packets in the directed case, the model gives %0d",
                     core, packet_log[core].size(), expected_count));
    for (int index = 0; index < expected_count && index < packet_log[core].size(); index++) begin
      logic [79:0] expected = case_packets[index];
      logic [79:0] seen = packet_log[core][index];
      bit value_free = expected[79];
      int length = int'(expected[78:72]);
      bit same = (int'(seen[79:72]) == length) && (seen[71:64] == expected[71:64]);
      if (!value_free)
        same = same && (seen[63:0] == expected[63:0]);
      if (!same) begin
        fail($sformatf("core %0d: directed packet %0d is %h, the model gives %h",
                       core, index, seen, expected));
        break;
      end
    end
  endfunction

  // TESTS

  string test_name = "random";
  int seed = 1;

  task automatic start_trace();
    set_trace(1'b1);
    wait_cycles(SETTLE);
  endtask

  task automatic wait_empty(int limit);
    logic [31:0] status;
    int started = cycle;
    do begin
      read_register(STATUS, status);
      if (cycle - started > limit) begin
        fail($sformatf("FIFOs not empty %0d cycles after the traffic stopped, STATUS 0x%08h", limit, status));
        break;
      end
    end while (status[7:4] !== 4'hf);
  endtask

  // A loss is marked only by the next admitted group, so light traffic
  // follows the drain before trace is disabled.
  task automatic stop_and_drain();
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    if (trace_on) begin
      wait_empty(40000);
      traffic_on(100);
      wait_cycles(300);
      for (int core = 0; core < CORES; core++)
        traffic[core] = OFF;
      wait_cycles(40);
      set_trace(1'b0);
    end
    wait_idle(40000);
    wait_cycles(200);
  endtask

  // random traffic on every core
  task automatic traffic_on(int permille);
    for (int core = 0; core < CORES; core++) begin
      load[core] = permille;
      traffic[core] = RANDOM;
    end
  endtask

  task automatic test_sustained();
    start_trace();
    for (int core = 0; core < CORES; core++)
      traffic[core] = HEAVY;
    wait_cycles(300);
    density_check = 1'b1;
    quarter_pre();
    window_start_ns = $realtime;
    window_open = 1'b1;
    fork
      begin
        wait_cycles(1000);
        quarter_pre();
        window_open = 1'b0;
        window_end_ns = $realtime;
      end
      begin
        while (window_open) begin
          logic [31:0] status;
          read_register(STATUS, status);
          if (window_open && status[7:4] !== 4'h0)
            fail($sformatf("a FIFO ran empty in the measuring window, STATUS 0x%08h", status));
        end
      end
    join
    density_check = 1'b0;
    for (int core = 0; core < CORES; core++)
      short_record[core] = -1;
    $display("FIGURE load_start_ns %0.1f", window_start_ns);
    $display("FIGURE load_end_ns %0.1f", window_end_ns);
    $display("FIGURE export_gbps %0.2f", real'(window_bytes) / (window_end_ns - window_start_ns));
    $display("measuring window: %0d beats, %0d record bytes, %0.1f ns", window_beats, window_bytes,
             window_end_ns - window_start_ns);
    stop_and_drain();
  endtask

  task automatic test_idle();
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    for (int core = 0; core < CORES; core++)
      traffic[core] = HEAVY;
    wait_cycles(100);
    lanes_quiet = 1'b1;
    lanes_frozen = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    for (int core = 0; core < CORES; core++)
      expect_register(LOST0 + 12'(4 * core), 32'h0, 32'hffff_ffff);
  endtask

  task automatic test_overflow();
    logic [1:0] response;
    for (int core = 0; core < CORES; core++)
      write_register(LOST0 + 12'(4 * core), 32'h0);
    start_trace();
    for (int core = 0; core < CORES; core++)
      traffic[core] = FAR;

    // flushes and triggers while the FIFOs fill and overflow
    wait_cycles(1100);
    pulse_trigger(1, 1, 1);
    wait_cycles(300);
    pulse_flush(1);
    wait_cycles(300);
    pulse_trigger(2, 1, 2);
    wait_cycles(300);
    pulse_flush(2);
    wait_cycles(300);
    pulse_trigger(1, 1, 1);
    wait_cycles(300);
    pulse_trigger(1, 1, 1);
    wait_cycles(300);

    // drain, then one core at a time into a loss with a record still open
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(5000);
    write_register(CLOSE_CYCLES, 32'hff);
    for (int core = 0; core < CORES; core++)
      restart_into_open_record(core, 4);
    write_register(CLOSE_CYCLES, 32'h10);

    // a few groups to mark the last loss
    for (int core = 0; core < CORES; core++) begin
      traffic[core] = RANDOM;
      load[core] = 100;
    end
    wait_cycles(300);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(100);
    set_trace(1'b0);
    wait_idle(40000);
    wait_cycles(100);
    for (int core = 0; core < CORES; core++) begin
      logic [31:0] value;
      read_register(LOST0 + 12'(4 * core), value);
      lost_read[core] = int'(value);
    end
    axi_write(LOST0 + 12'(4), 32'h1234, 4'b0000, response);
    expect_register(LOST0 + 12'(4), 32'h0, 32'hffff_ffff);
  endtask

  // One core alone overflows its FIFO, so the funnel drains it at the full
  // lane rate and the slice restarts before the record that was open at
  // the first drop closes by age. The overflow group must then publish
  // that record ahead of its own. Whether that record holds bytes depends
  // on where the last admitted group ended, so the load runs through
  // several losses.
  task automatic restart_into_open_record(int core, int losses);
    logic [31:0] count;
    logic [31:0] previous;
    int started = cycle;
    int restarts = 0;
    bit losing = 1'b0;
    read_register(LOST0 + 12'(4 * core), count);
    traffic[core] = WIDE;
    while (restarts < losses) begin
      previous = count;
      wait_cycles(16);
      read_register(LOST0 + 12'(4 * core), count);
      if (count != previous) begin
        losing = 1'b1;
      end else if (losing) begin
        losing = 1'b0;
        restarts++;
      end
      if (cycle - started > 1000 * (losses + 4)) begin
        fail($sformatf("core %0d: %0d of %0d restarts after a loss in %0d cycles of a full-rate load",
                       core, restarts, losses, cycle - started));
        break;
      end
    end
    traffic[core] = OFF;
    wait_empty(20000);
  endtask

  task automatic test_reset(int domain);
    logic [31:0] data;
    logic [1:0] response;
    write_register(SYNC_PERIOD, 32'h20);
    write_register(CLOSE_CYCLES, 32'h40);
    start_trace();

    // A trigger held for the first group is dropped by a reset before it.
    // The wait is longer than CLOSE_CYCLES, so a trigger packet sent too
    // early would have left before the reset.
    pulse_trigger(1, 0, 0);
    wait_cycles(150);
    assert_reset(domain, 24);
    release_reset(domain);
    wait_cycles(2 * SETTLE);
    if (domain == 1)
      start_trace();
    traffic_on(600);
    wait_cycles(700);

    // the reset alone in mid-traffic during a flush, and an access in the
    // first cycle after it
    pulse_flush(1);
    assert_reset(domain, 24);
    case (domain)
      0: begin
        for (int core = 0; core < CORES; core++)
          load[core] = 1000;
        release_reset(0);
        wait_cycles(2);
        traffic_on(600);
      end
      1: begin
        axi_arvalid = 1'b1;
        axi_araddr = STATUS;
        axi_awvalid = 1'b1;
        axi_awaddr = CLOSE_CYCLES;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h0000_0033;
        axi_wstrb = 4'hf;
        release_reset(1);
        fork
          begin
            int waited = 0;
            do begin
              half_pre();
              waited++;
            end while (axi_arready !== 1'b1 && waited < 8);
            if (axi_arready !== 1'b1)
              fail("read presented in the first cycle after rst_half_n not accepted within 8 clk_half cycles");
            read_accepted_at = cycle + 1;
            half_post();
            axi_arvalid = 1'b0;
            wait_read_response(STATUS, data, response);
            if (data !== 32'h0000_01f0 || response !== OKAY)
              fail($sformatf("STATUS reads 0x%08h (%b) in the first access after rst_half_n, expected 0x000001f0",
                             data, response));
          end
          begin
            int waited = 0;
            do begin
              half_pre();
              waited++;
            end while (axi_awready !== 1'b1 && waited < 8);
            if (axi_awready !== 1'b1 || axi_wready !== 1'b1)
              fail("write presented in the first cycle after rst_half_n not accepted within 8 clk_half cycles");
            write_accepted_at = cycle + 1;
            half_post();
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            wait_write_response(CLOSE_CYCLES, response);
            if (response !== OKAY)
              fail("write after rst_half_n not OKAY");
          end
        join
        expect_register(CLOSE_CYCLES, 32'h33, 32'hff);
        expect_register(SYNC_PERIOD, 32'h100, 32'hffff);
        expect_register(CTRL, 32'h0, 32'h1);
        start_trace();
      end
      default: begin
        release_reset(2);
        quarter_pre();
        quarter_pre();
        if (phy_valid !== 4'b0000)
          fail($sformatf("phy_valid %b on the first beat after rst_quarter_n", phy_valid));
      end
    endcase
    wait_cycles(800);

    // the reset alone while trace is off and the FIFOs are empty with their clocks gated
    if (domain != 2) begin
      for (int core = 0; core < CORES; core++)
        traffic[core] = OFF;
      wait_cycles(60);
      set_trace(1'b0);
      wait_idle(40000);
      traffic_on(600);
      wait_cycles(300);
      lanes_quiet = 1'b1;
      assert_reset(domain, 24);
      release_reset(domain);
      wait_cycles(400);
      lanes_quiet = 1'b0;
      expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
      start_trace();
      wait_cycles(600);
    end

    // a read and a write arriving as the reset takes hold
    if (domain == 1) begin
      access_into_half_reset(1, 32'h0000_0051);
      access_into_half_reset(2, 32'h0000_0062);
      start_trace();
      wait_cycles(200);
    end

    // a short clk_core reset with every FIFO clock gated
    if (domain == 2) begin
      short_core_reset_while_gated();
      start_trace();
      wait_cycles(300);
    end

    if (domain == 0)
      test_publish_resets();
  endtask

  task automatic test_enable();
    logic [31:0] status;

    // SYNC_PERIOD below the minimum, every target far from the last
    write_register(SYNC_PERIOD, 32'h2);
    expect_register(SYNC_PERIOD, 32'h2, 32'hffff);
    start_trace();

    // SR-5: one core at a time retires a group with a top-byte target in
    // every cycle while its FIFO is nearly empty. Were SYNC_PERIOD taken as
    // 2, a sync or timestamp and a 7-byte address would come in every group
    // and the skid would overrun within about 32 cycles. No group may drop.
    no_loss_from = cycle;
    for (int core = 0; core < CORES; core++) begin
      spacing[core] = 1;
      countdown[core] = 0;
      traffic[core] = TOPBYTE;
      wait_cycles(150);
      traffic[core] = OFF;
      wait_cycles(20);
    end
    no_loss_to = cycle;
    wait_empty(20000);

    for (int core = 0; core < CORES; core++) begin
      spacing[core] = 10;
      countdown[core] = core;
      traffic[core] = TOPBYTE;
    end
    wait_cycles(200);
    pulse_trigger(1, 1, 1);
    wait_cycles(200);
    pulse_trigger(2, 1, 2);
    wait_cycles(300);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(60);
    set_trace(1'b0);
    wait_idle(20000);
    write_register(SYNC_PERIOD, 32'h100);

    // disable and enable in mid-traffic, with records queued
    start_trace();
    for (int core = 0; core < CORES; core++)
      traffic[core] = HEAVY;
    wait_cycles(400);
    set_trace(1'b0);
    read_register(STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h just after trace disable with records queued, expected DRAINING", status));
    wait_cycles(40);
    pulse_trigger(1, 0, 0);
    pulse_flush(1);
    wait_cycles(40);
    set_trace(1'b1);
    wait_cycles(300);
    set_trace(1'b0);
    wait_idle(20000);
    wait_cycles(100);
    pulse_trigger(1, 0, 0);
    wait_cycles(100);
    pulse_flush(1);
    wait_flush_done(400);
    set_trace(1'b1);
    wait_cycles(300);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_empty(20000);

    // a trigger with no group to carry it, once a light load has ended any loss
    traffic_on(100);
    wait_cycles(300);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(100);
    begin
      int earlier [CORES];
      for (int core = 0; core < CORES; core++)
        earlier[core] = trigger_events(core);
      pulse_trigger(1, 1, 1);
      wait_cycles(200);
      for (int core = 0; core < CORES; core++)
        if (trigger_events(core) != earlier[core] + 1)
          fail($sformatf("core %0d: a trigger with no retiring group gave %0d packets within 200 cycles",
                         core, trigger_events(core) - earlier[core]));
    end

    // trace disable publishes an open record at once
    write_register(CLOSE_CYCLES, 32'hff);
    for (int core = 0; core < CORES; core++)
      traffic[core] = HEAVY;
    wait_cycles(1);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(10);
    set_trace(1'b0);
    deadline_from.push_back(write_accepted_at);
    deadline_to.push_back(write_accepted_at + 3 * LATENCY_BOUND);
    wait_idle(3 * LATENCY_BOUND);
    start_trace();

    // flushes of records that would otherwise stay open
    traffic_on(30);
    wait_cycles(200);
    pulse_flush(1);
    wait_flush_done(600);
    wait_cycles(100);
    pulse_flush(2);
    wait_flush_done(600);
    wait_cycles(100);
    pulse_flush(1);
    wait_cycles(2);
    set_trace(1'b0);
    wait_flush_done(2000);
    write_register(CLOSE_CYCLES, 32'h10);
    compression_cases();
    trigger_held_over_disable();
  endtask

  // SYNC, COMPRESSION AND RETIRE BUS CASES

  logic [47:0] period_sync_pc [CORES];        // group that must carry the periodic sync

  function automatic group_t case_group(logic [47:0] pc, logic [1:0] br_valid, logic [1:0] br_taken,
                                        logic [1:0] br_indirect, logic [47:0] target);
    group_t group;
    group.valid = 1'b1;
    group.pc = pc;
    group.ctx = 16'h5a5a;
    group.br_valid = br_valid;
    group.br_taken = br_taken;
    group.br_indirect = br_indirect;
    group.excp = 1'b0;
    group.target = target;
    group.delay = 3;
    return group;
  endfunction

  // Each core retires 18 groups from an enable with SYNC_PERIOD 17, so the
  // first and the last carry a sync.
  task automatic compression_cases();
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_idle(20000);
    write_register(SYNC_PERIOD, 32'd17);
    start_trace();

    for (int core = 0; core < CORES; core++) begin
      logic [47:0] first_pc = {8'h6e, 8'h91, 8'(8'h07 + core), 8'h5c, 8'h28, 8'h40};
      logic [47:0] near_target = {first_pc[47:8], 8'h94};
      period_sync_pc[core] = ~near_target;

      // sync without an address, then a target near its pc (Address compression)
      directed[core].push_back(case_group(first_pc, 2'b01, 2'b01, 2'b00, ~first_pc));
      directed[core].push_back(case_group(first_pc + 48'd4, 2'b01, 2'b01, 2'b01, near_target));

      // br_indirect ignored where br_valid is low (Retire bus)
      directed[core].push_back(case_group(first_pc + 48'd8, 2'b01, 2'b11, 2'b10, ~first_pc));
      directed[core].push_back(case_group(first_pc + 48'd12, 2'b00, 2'b11, 2'b11, ~first_pc));

      for (int index = 0; index < 13; index++)
        directed[core].push_back(case_group(first_pc + 48'(16 + 4 * index), 2'b11, 2'(index), 2'b00,
                                            ~first_pc));

      // The periodic sync group's target shares bytes 5 to 1 with its pc and
      // none with the reference before it, so its packet has 1 byte.
      directed[core].push_back(case_group(period_sync_pc[core], 2'b01, 2'b01, 2'b01,
                                          {period_sync_pc[core][47:8], period_sync_pc[core][7:0] ^ 8'h5a}));
      countdown[core] = 0;
      traffic[core] = DIRECTED;
    end
    for (int core = 0; core < CORES; core++)
      while (traffic[core] != OFF)
        wait_cycles(10);
    wait_cycles(100);
    set_trace(1'b0);
    wait_idle(20000);

    // sync after SYNC_PERIOD admitted groups (Sync and timestamp)
    for (int core = 0; core < CORES; core++) begin
      bit found = 1'b0;
      foreach (events[core][number])
        if (events[core][number].kind == SYNC && events[core][number].value[47:0] == period_sync_pc[core])
          found = 1'b1;
      if (!found)
        fail($sformatf("core %0d: no sync on pc 0x%012h, the 18th group after an enable with SYNC_PERIOD 17",
                       core, period_sync_pc[core]));
    end
  endtask

  // TRIGGER HELD OVER A DISABLE

  // A reset leaves a loss pending, so a trigger requested before any group
  // is held. The disable clears it (Admission and loss), and no trigger
  // packet may follow the next enable.
  task automatic trigger_held_over_disable();
    lanes_quiet = 1'b1;
    assert_reset(0, 24);
    release_reset(0);
    wait_cycles(4 * SETTLE);
    lanes_quiet = 1'b0;
    start_trace();
    pulse_trigger(1, 0, 0);
    wait_cycles(100);
    set_trace(1'b0);
    wait_cycles(2 * SETTLE);
    start_trace();
    traffic_on(100);
    wait_cycles(200);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(100);
    set_trace(1'b0);
  endtask

  task automatic test_latency();
    write_register(CLOSE_CYCLES, 32'h1);
    write_register(SYNC_PERIOD, 32'h10);
    start_trace();
    wait_cycles(40);
    latency_from = cycle;
    for (int core = 0; core < CORES; core++) begin
      load_directed(core);
      while (traffic[core] != OFF)
        wait_cycles(10);
      wait_cycles(60);
    end
    latency_to = cycle;
    set_trace(1'b0);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_at;
    int read_at;
    logic [11:0] outside_map [4] = '{12'h024, 12'h100, 12'h800, 12'hffc};

    // reset values
    expect_register(CTRL, 32'h0, 32'hffff_ffff);
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    expect_register(SYNC_PERIOD, 32'h0000_0100, 32'hffff);
    expect_register(CLOSE_CYCLES, 32'h0000_0010, 32'hff);
    for (int core = 0; core < CORES; core++)
      expect_register(LOST0 + 12'(4 * core), 32'h0, 32'hffff_ffff);
    read_register(ID, data);
    if (data[31:8] !== 24'h5445_01 || !(data[7:0] inside {8'd12, 8'd16, 8'd20}))
      fail($sformatf("ID reads 0x%08h", data));

    // read and write
    write_register(SYNC_PERIOD, 32'h0000_1234);
    expect_register(SYNC_PERIOD, 32'h0000_1234, 32'hffff);
    write_register(CLOSE_CYCLES, 32'h0000_00a5);
    expect_register(CLOSE_CYCLES, 32'h0000_00a5, 32'hff);
    write_register(SYNC_PERIOD, 32'h0000_0003);
    expect_register(SYNC_PERIOD, 32'h0000_0003, 32'hffff);
    write_register(CLOSE_CYCLES, 32'h0);
    expect_register(CLOSE_CYCLES, 32'h0, 32'hff);

    // strobes
    axi_write(SYNC_PERIOD, 32'hdead_beef, 4'b0001, response);
    expect_register(SYNC_PERIOD, 32'h0000_00ef, 32'hffff);
    axi_write(SYNC_PERIOD, 32'h1357_9bdf, 4'b0010, response);
    expect_register(SYNC_PERIOD, 32'h0000_9bef, 32'hffff);
    axi_write(SYNC_PERIOD, 32'hffff_ffff, 4'b1100, response);
    expect_register(SYNC_PERIOD, 32'h0000_9bef, 32'hffff);
    axi_write(CLOSE_CYCLES, 32'h0000_7700, 4'b1110, response);
    expect_register(CLOSE_CYCLES, 32'h0, 32'hff);
    axi_write(CTRL, 32'h0000_0001, 4'b0000, response);
    expect_register(CTRL, 32'h0, 32'h1);
    sync_period_now = 16'h9bef;

    // read-only registers and addresses outside the map
    axi_write(STATUS, 32'hffff_ffff, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write to STATUS returns %b, expected OKAY", response));
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    axi_write(ID, 32'h0, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write to ID returns %b, expected OKAY", response));
    expect_register(ID, data, 32'hffff_ffff);
    foreach (outside_map[index]) begin
      logic [11:0] outside = outside_map[index];
      axi_write(outside, 32'hffff_ffff, 4'hf, response);
      if (response !== SLVERR)
        fail($sformatf("write to 0x%03h returns %b, expected SLVERR", outside, response));
      axi_read(outside, data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of 0x%03h returns 0x%08h %b, expected 0 and SLVERR", outside, data, response));
    end
    expect_register(SYNC_PERIOD, 32'h0000_9bef, 32'hffff);

    // byte address bits ignored
    axi_read(SYNC_PERIOD | 12'h3, data, response);
    if (data[15:0] !== 16'h9bef || response !== OKAY)
      fail($sformatf("read of SYNC_PERIOD with address bits 1:0 set returns 0x%08h", data));

    // read and write of one register in the same cycle
    half_post();
    axi_awvalid = 1'b1;
    axi_awaddr = SYNC_PERIOD;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0040;
    axi_wstrb = 4'hf;
    axi_arvalid = 1'b1;
    axi_araddr = SYNC_PERIOD;
    write_at = -1;
    read_at = -1;
    for (int waited = 0; waited < 20 && (write_at < 0 || read_at < 0); waited++) begin
      half_pre();
      if (write_at < 0 && axi_awready === 1'b1)
        write_at = cycle + 1;
      if (read_at < 0 && axi_arready === 1'b1)
        read_at = cycle + 1;
      half_post();
      if (write_at >= 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_at >= 0)
        axi_arvalid = 1'b0;
    end
    write_accepted_at = write_at;
    read_accepted_at = read_at;
    if (write_at < 0 || read_at < 0 || write_at != read_at)
      fail($sformatf("read and write presented together accepted at %0d and %0d", read_at, write_at));
    fork
      wait_write_response(SYNC_PERIOD, write_response);
      wait_read_response(SYNC_PERIOD, old_value, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY || old_value[15:0] !== 16'h9bef)
      fail($sformatf("read in the cycle of a write returns 0x%08h, expected the old 0x9bef", old_value));
    expect_register(SYNC_PERIOD, 32'h0000_0040, 32'hffff);
    sync_period_now = 64;

    // responses held until ready, and no new transfer meanwhile
    bready_delay = 3;
    write_register(CLOSE_CYCLES, 32'h0000_0021);
    bready_delay = 0;
    rready_delay = 4;
    expect_register(CLOSE_CYCLES, 32'h0000_0021, 32'hff);
    rready_delay = 0;

    // LOST clears on any write, and trace works after all of this
    write_register(CLOSE_CYCLES, 32'h0000_0008);
    write_register(LOST0 + 12'(8), 32'hffff_ffff);
    expect_register(LOST0 + 12'(8), 32'h0, 32'hffff_ffff);
    write_register(SYNC_PERIOD, 32'h10);
    start_trace();
    traffic_on(300);
    read_register(STATUS, data);
    if (data[0] !== 1'b1 || data[8] !== 1'b0)
      fail($sformatf("STATUS 0x%08h while tracing, expected ACTIVE", data));
    wait_cycles(300);

    // Bursts of far targets that stay well inside the FIFOs, with spills
    // on every sync: no group may be dropped.
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_empty(20000);
    traffic_on(100);
    wait_cycles(300);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_empty(20000);
    no_loss_from = cycle;
    for (int core = 0; core < CORES; core++)
      traffic[core] = FAR;
    wait_cycles(200);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_empty(20000);
    for (int core = 0; core < CORES; core++) begin
      traffic[core] = FAR;
      wait_cycles(300);
      traffic[core] = OFF;
    end

    // The widest cycles: a 6-byte address in every group, a sync every 16
    // groups and a trigger request in every clk_half cycle.
    wait_empty(20000);
    for (int core = 0; core < CORES; core++)
      traffic[core] = WIDE;
    pulse_trigger(60, 1, 60);
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    no_loss_to = cycle;

    // write data ahead of its address
    write_register(CLOSE_CYCLES, 32'h0000_0037);
    write_data_ahead(CLOSE_CYCLES, SYNC_PERIOD, 32'h0000_0003, 4, response);
    if (response !== OKAY)
      fail($sformatf("write to SYNC_PERIOD with its data ahead returns %b", response));
    expect_register(SYNC_PERIOD, 32'h0000_0003, 32'hffff);
    expect_register(CLOSE_CYCLES, 32'h0000_0037, 32'hff);
    write_register(CLOSE_CYCLES, 32'h0000_0008);

    // A flush of light traffic with heavy traffic from the request on,
    // which keeps the funnel busy after the snapshot
    wait_empty(20000);
    traffic_on(100);
    wait_cycles(100);
    pulse_flush(1);
    for (int core = 0; core < CORES; core++)
      traffic[core] = HEAVY;
    fork
      wait_flush_done(2000);
      begin
        wait_cycles(100);
        for (int core = 0; core < CORES; core++)
          traffic[core] = OFF;
      end
    join

    // The lanes are quiet before trace is disabled, so that the drain
    // leaves no record to meet a STATUS poll.
    wait_empty(20000);
    wait_cycles(40);
    set_trace(1'b0);
  endtask

  task automatic test_random();
    int phases = 6;
    write_register(CLOSE_CYCLES, 32'(random_below(CORES, 64)));
    write_register(SYNC_PERIOD, 32'(random_below(CORES, 48)));
    start_trace();
    for (int phase = 0; phase < phases; phase++) begin
      int length = 400 + random_below(CORES, 600);
      for (int core = 0; core < CORES; core++) begin
        int choice = random_below(CORES, 10);
        load[core] = 50 + random_below(CORES, 950);
        traffic[core] = (choice < 6) ? RANDOM : (choice < 8) ? HEAVY : (choice < 9) ? FAR : OFF;
      end
      fork
        wait_cycles(length);
        begin
          wait_cycles(random_below(CORES, length / 2));
          case (random_below(CORES, 4))
            0: pulse_trigger(1 + random_below(CORES, 2), 1, 2);
            1: begin
              pulse_flush(1 + random_below(CORES, 2));
                        wait_flush_done(20000);
            end
            default: ;
          endcase
        end
      join
    end
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(40);
    set_trace(1'b0);
    wait_idle(40000);
    for (int core = 0; core < CORES; core++) begin
      traffic[core] = RANDOM;
      load[core] = 500;
    end
    wait_cycles(200);
    start_trace();
    wait_cycles(400);

    if (seed == 2)
      test_record_age();
  endtask

  // RECORD SIZES
  // A second parse of the lanes keeps the payload count of each core's
  // records in lane order.

  logic [31:0] sized_words [$];
  int record_sizes [CORES][$];

  function automatic void size_record(logic [7:0] record []);
    if ($isunknown(record[0]))
      return;
    record_sizes[int'(record[0][7:6])].push_back(int'(record[0][4:0]));
  endfunction

  always @(negedge clk_core) begin
    if (clk_half_out === 1'b0 && clk_quarter_out === 1'b0 && lanes_checked) begin
      logic [31:0] lane [4];
      lane[0] = phy_lane0;
      lane[1] = phy_lane1;
      lane[2] = phy_lane2;
      lane[3] = phy_lane3;
      if (any_reset_settled())
        sized_words.delete();
      if (!$isunknown(phy_valid)) begin
        for (int index = 0; index < 4; index++)
          if (phy_valid[index])
            sized_words.push_back(lane[index]);
        while (sized_words.size() >= record_bytes / 4) begin
          logic [7:0] record [];
          record = new[record_bytes];
          for (int word = 0; word < record_bytes / 4; word++) begin
            automatic logic [31:0] value = sized_words.pop_front();
            for (int part = 0; part < 4; part++)
              record[4 * word + part] = value[8 * part +: 8];
          end
          size_record(record);
        end
      end
    end
  end

  // OPEN RECORD AGE
  // Every core sends three lone branch packets of 2 bytes, which are written
  // 5 cycles after they retire. The second is written CLOSE_CYCLES - 1
  // cycles after the first, in the last cycle of the record's age, and the
  // third one cycle later, so the first two share a record and the third
  // starts the next one (Open records). At a CLOSE_CYCLES of 1 each packet
  // has a record of its own.

  function automatic group_t branch_group(int core, logic [47:0] target, int delay);
    group_t group;
    group.valid = 1'b1;
    group.pc = unique_pc(core, 14'h2b1);
    group.ctx = 16'h5a5a;
    group.br_valid = 2'b01;
    group.br_taken = 2'b01;
    group.br_indirect = 2'b01;
    group.excp = 1'b0;
    group.target = target;
    group.delay = delay;
    return group;
  endfunction

  task automatic test_record_age();
    int ages [6] = '{1, 2, 4, 5, 16, 45};
    logic [47:0] base [CORES];
    logic [47:0] latest [CORES];
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_empty(20000);

    // a fresh sync takes up the new period, so that no case carries one
    write_register(SYNC_PERIOD, 32'hffff);
    write_register(CLOSE_CYCLES, 32'h4);
    set_trace(1'b0);
    start_trace();
    for (int core = 0; core < CORES; core++) begin
      base[core] = {8'h31 + 8'(core), 32'(random64(core)), 8'h00};
      directed[core].push_back(branch_group(core, base[core], 0));
      countdown[core] = 0;
      traffic[core] = DIRECTED;
    end
    wait_cycles(80);

    foreach (ages[number]) begin
      int age = ages[number];
      int first [CORES];
      write_register(CLOSE_CYCLES, 32'(age));
      for (int core = 0; core < CORES; core++) begin
        first[core] = record_sizes[core].size();
        for (int step = 0; step < 3; step++)
          directed[core].push_back(branch_group(core, base[core] | 48'(3 * number + step + 1),
                                                (step == 0) ? 4 : (step == 1) ? ((age > 2) ? age - 2 : 0) : 0));
        latest[core] = base[core] | 48'(3 * number + 3);
        countdown[core] = 0;
        traffic[core] = DIRECTED;
      end
      wait_cycles(2 * age + 80);
      for (int core = 0; core < CORES; core++) begin
        string seen = "";
        bit same;
        for (int index = first[core]; index < record_sizes[core].size(); index++)
          seen = {seen, (seen == "") ? "" : " ", $sformatf("%0d", record_sizes[core][index])};
        if (age == 1)
          same = record_sizes[core].size() == first[core] + 3 && record_sizes[core][first[core]] == 2
                 && record_sizes[core][first[core] + 1] == 2 && record_sizes[core][first[core] + 2] == 2;
        else
          same = record_sizes[core].size() == first[core] + 2 && record_sizes[core][first[core]] == 4
                 && record_sizes[core][first[core] + 1] == 2;
        if (!same)
          fail($sformatf("core %0d: CLOSE_CYCLES %0d gives records of [%s] payload bytes for packets written 0, %0d and %0d cycles after the first, expected [%s]",
                         core, age, seen, (age > 1) ? age - 1 : 1, (age > 1) ? age : 2,
                         (age == 1) ? "2 2 2" : "4 2"));
      end
    end
    test_flush_skid(latest);
  endtask

  // FLUSH OF THE SKID
  // Groups of 8 bytes retire in every cycle up to one cycle after a flush
  // request, and one more group two cycles later, on every core. The flush
  // publishes its records 6 to 8 cycles after the request and drains the
  // skid with them (Flush), and a group is written 5 cycles after it
  // retires, so the last group is either wholly in those records or, on
  // its own, too short to fill one. Either way no group may be part way
  // out at sb_flush_done. The odd counts put 10 to 14 bytes ahead of the
  // last group in its record, so that it spills into the skid.

  function automatic group_t wide_group(int core, logic [47:0] previous, int delay);
    group_t group = branch_group(core, {previous[47:40] + 8'h5d, 40'(random64(core))}, delay);
    group.br_valid = 2'b11;
    group.br_taken = 2'b10 | 2'(random64(core));
    group.br_indirect = 2'b10;
    return group;
  endfunction

  task automatic test_flush_skid(logic [47:0] previous [CORES]);
    write_register(CLOSE_CYCLES, 32'hff);
    for (int ahead = 5; ahead <= 13; ahead += 2) begin
      logic [47:0] last [CORES];
      logic [47:0] penultimate [CORES];
      half_post();
      for (int core = 0; core < CORES; core++) begin
        for (int index = 0; index <= ahead; index++) begin
          group_t group = wide_group(core, previous[core], (index == ahead) ? 1 : 0);
          previous[core] = group.target;
          directed[core].push_back(group);
        end
        penultimate[core] = directed[core][directed[core].size() - 2].target;
        last[core] = previous[core];
        countdown[core] = 0;
        traffic[core] = DIRECTED;
      end
      wait_cycles(ahead - 5);
      pulse_flush(1);
      wait_flush_done(400);
      wait_cycles(8);
      for (int core = 0; core < CORES; core++) begin
        bit started = 1'b0;
        bit ended = 1'b0;
        int from = events[core].size();
        for (int number = events[core].size() - 1; number >= 0 && from == events[core].size(); number--)
          if (events[core][number].kind == BRANCH && events[core][number].value[47:0] == penultimate[core])
            from = number + 1;
        for (int number = from; number < events[core].size(); number++) begin
          started = 1'b1;
          if (events[core][number].kind == BRANCH && events[core][number].value[47:0] == last[core])
            ended = 1'b1;
        end
        if (started && !ended)
          fail($sformatf("core %0d: the group retired 3 cycles after a flush request is part way out at sb_flush_done",
                         core));
      end
    end
  endtask

  // STATUS THROUGH A CORE RESET
  // With trace off and every FIFO empty, STATUS is polled with a read
  // in every slot that the read channel allows while clk_core is reset. No
  // clear of TRACE_EN happens, so DRAINING must stay low and STATUS must
  // read 0x000001f0 all along (Resets, Trace enable and disable). The
  // release is placed on either phase of clk_half.

  bit status_polling = 1'b0;

  task automatic poll_status();
    int reads = 0;
    half_post();
    axi_araddr = STATUS;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (status_polling) begin
      half_pre();
      if (axi_rvalid === 1'b1) begin
        reads++;
        if (axi_rdata !== 32'h0000_01f0)
          fail($sformatf("STATUS reads 0x%08h with trace off and the FIFOs empty, around a clk_core reset",
                         axi_rdata));
      end
    end
    half_post();
    axi_arvalid = 1'b0;
    repeat (4) half_pre();
    half_post();
    axi_rready = 1'b0;
    if (reads < 10)
      fail($sformatf("only %0d STATUS reads around a clk_core reset", reads));
  endtask

  task automatic status_through_reset(bit odd_release);
    status_polling = 1'b1;
    fork
      poll_status();
      begin
        wait_cycles(20);
        assert_reset(0, 24);
        if (odd_release)
          wait_cycles(1);
        release_reset(0);
        wait_cycles(40);
        status_polling = 1'b0;
      end
    join
  endtask

  // RESTART INTO AN OPEN RECORD
  // One core at a time fills its FIFO from an empty one, at a CLOSE_CYCLES
  // of 1 so that every group makes a record, then at 255, so that the last
  // group admitted before the loss leaves its record open. The slice must
  // publish that record before the first record after the loss, whose
  // first group fills it at once on cores 1 and 2 and leaves it part full
  // on cores 0 and 3 (Open records, Admission and loss). The first phase
  // is a few cycles longer on each core, so that the loss falls at another
  // place in the records.

  task automatic restart_after_fill(int core, bit short_restart);
    logic [31:0] count;
    logic [31:0] previous;
    int started = cycle;
    bit losing = 1'b0;
    bit restarted = 1'b0;
    write_register(CLOSE_CYCLES, 32'h1);
    traffic[core] = WIDE;
    wait_cycles(272 + 5 * core);
    write_register(CLOSE_CYCLES, 32'hff);
    read_register(LOST0 + 12'(4 * core), count);
    while (!restarted) begin
      previous = count;
      wait_cycles(16);
      read_register(LOST0 + 12'(4 * core), count);
      if (count != previous && !losing) begin
        losing = 1'b1;
        if (short_restart) begin
          // groups with no branch, so the first admitted one carries only the overflow and sync
          for (int index = 0; index < 1000; index++) begin
            group_t group = branch_group(core, '0, 0);
            group.br_valid = 2'b00;
            directed[core].push_back(group);
          end
          countdown[core] = 0;
          traffic[core] = DIRECTED;
        end
      end else if (count == previous && losing) begin
        restarted = 1'b1;
      end
      if (cycle - started > 4000) begin
        fail($sformatf("core %0d: no loss and restart within %0d cycles of a full-rate load", core, cycle - started));
        break;
      end
    end
    traffic[core] = OFF;
    directed[core].delete();
    wait_empty(20000);
  endtask

  task automatic test_publish_resets();
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(60);
    set_trace(1'b0);
    wait_idle(40000);
    status_through_reset(1'b0);
    status_through_reset(1'b1);
    start_trace();
    for (int core = 0; core < CORES; core++)
      restart_after_fill(core, core == 0 || core == 3);
  endtask

  // SHORT RESET WITH THE FIFO CLOCKS GATED

  // Root clock gates, Resets: every gate is open while a domain reset is
  // asserted, so a clk_core reset that spans a single clk_half edge still
  // empties the read side of every FIFO while its clock is gated, and
  // nothing leaves on the lanes afterwards. The pin falls in the clk_core
  // cycle before a clk_half edge and is held for two cycles, so the
  // synchronized reset neither rises nor falls on a clk_half edge, where a
  // zero-delay simulation would let the clk_half registers see its new value.
  task automatic short_core_reset_while_gated();
    for (int core = 0; core < CORES; core++)
      traffic[core] = OFF;
    wait_cycles(60);
    set_trace(1'b0);
    wait_idle(40000);
    wait_cycles(100);
    lanes_quiet = 1'b1;
    half_pre();
    rst_core_n = 1'b0;
    reset_low[0] = 1'b1;
    reset_low_since[0] = cycle;
    reset_assert.push_back(cycle + 1);
    add_segment(cycle + 1, UNCERTAIN);
    add_segment(cycle + 5, DISABLED);
    wait_cycles(2);
    release_reset(0);
    wait_cycles(400);
    lanes_quiet = 1'b0;
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
  endtask

  // SHIFT MODE

  // AXI transfers on scan_clk, driven and sampled at its falling edge
  task automatic scan_write(logic [11:0] address, logic [31:0] data);
    @(negedge scan_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    repeat (8) begin
      @(negedge scan_clk);
      if (axi_awready === 1'b1)
        break;
    end
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1)
      fail($sformatf("write 0x%03h on scan_clk not accepted", address));
    @(negedge scan_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    for (int waited = 0; waited < 8 && axi_bvalid !== 1'b1; waited++)
      @(negedge scan_clk);
    if (axi_bvalid !== 1'b1 || axi_bresp !== OKAY)
      fail($sformatf("write 0x%03h on scan_clk: response %b, bvalid %b", address, axi_bresp, axi_bvalid));
    @(negedge scan_clk);
    axi_bready = 1'b0;
  endtask

  task automatic scan_read(logic [11:0] address, output logic [31:0] data);
    @(negedge scan_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    repeat (8) begin
      @(negedge scan_clk);
      if (axi_arready === 1'b1)
        break;
    end
    if (axi_arready !== 1'b1)
      fail($sformatf("read 0x%03h on scan_clk not accepted", address));
    @(negedge scan_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    for (int waited = 0; waited < 8 && axi_rvalid !== 1'b1; waited++)
      @(negedge scan_clk);
    data = axi_rdata;
    if (axi_rvalid !== 1'b1 || axi_rresp !== OKAY)
      fail($sformatf("read 0x%03h on scan_clk: response %b, rvalid %b", address, axi_rresp, axi_rvalid));
    @(negedge scan_clk);
    axi_rready = 1'b0;
  endtask

  task automatic scan_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    scan_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h on scan_clk, expected 0x%08h", address, data, expected));
  endtask

  // clk_core stands high throughout, so a root mux that passed it through
  // in shift mode would stop every clk_core register.
  task automatic test_shift();
    logic [31:0] data;
    longint unsigned lost_total = 0;
    logic [47:0] far_target [2] = '{48'h1357_9bdf_2468, 48'heca8_6420_fdb9};

    fork
      begin
        #(200us);
        fail("shift test still running after 200 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // enter shift mode with clk_core stopped
    lanes_checked = 1'b0;
    divider_running_at = -1;
    wait_cycles(4);
    core_held = 1'b1;
    #(2 * period_ns);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS);
    scan_running = 1'b1;

    // forwarded clocks follow scan_clk
    repeat (40) begin
      @(scan_clk);
      #(SCAN_PERIOD_NS / 10.0);
      if (clk_half_out !== scan_clk || clk_quarter_out !== scan_clk)
        fail($sformatf("in shift mode clk_half_out %b and clk_quarter_out %b, scan_clk %b",
                       clk_half_out, clk_quarter_out, scan_clk));
    end

    // Every domain runs on scan_clk with scan_en low, as in a capture
    // cycle, so that flops take their functional inputs in a netlist with
    // scan chains too.
    @(negedge scan_clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_quarter_n = 1'b0;
    repeat (10) @(negedge scan_clk);
    rst_n = 1'b1;
    repeat (10) @(negedge scan_clk);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    repeat (10) @(negedge scan_clk);

    scan_expect(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    scan_write(SYNC_PERIOD, 32'h0000_2345);
    scan_expect(SYNC_PERIOD, 32'h0000_2345, 32'hffff);
    scan_write(CLOSE_CYCLES, 32'h0000_0001);
    scan_expect(CLOSE_CYCLES, 32'h0000_0001, 32'hff);
    for (int core = 0; core < CORES; core++)
      scan_expect(LOST0 + 12'(4 * core), 32'h0, 32'hffff_ffff);
    scan_write(CTRL, 32'h1);

    // Each core offers an atom and a 6-byte address in every cycle, twice
    // what the lanes can carry, so some group must be lost.
    for (int step = 0; step < 1500; step++) begin
      @(negedge scan_clk);
      for (int core = 0; core < CORES; core++) begin
        rt_valid[core] = 1'b1;
        rt_br_valid[core] = 2'b11;
        rt_br_taken[core] = 2'b11;
        rt_br_indirect[core] = 2'b10;
        rt_excp[core] = 1'b0;
        rt_pc[core] = {14'h2a5, 32'(step), 2'b00};
        rt_ctx[core] = 16'h5a5a;
        rt_target[core] = far_target[step % 2];
      end
    end
    @(negedge scan_clk);
    for (int core = 0; core < CORES; core++)
      rt_valid[core] = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      scan_read(LOST0 + 12'(4 * core), data);
      lost_total += data;
    end
    if (lost_total == 0)
      fail("no group lost on scan_clk under twice the lane rate, so the clk_core registers took no group");
    $display("groups lost on scan_clk: %0d", lost_total);
    scan_write(CTRL, 32'h0);

    // back to functional mode through a power-on reset
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b0;
    core_held = 1'b0;
    sync_period_now = 256;
    for (int domain = 0; domain < 3; domain++)
      reset_low[domain] = 1'b1;
    lanes_checked = 1'b0;
    power_on();
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    expect_register(SYNC_PERIOD, 32'h0000_0100, 32'hffff);
    start_trace();
    traffic_on(300);
    wait_cycles(500);
  endtask

  // Prints one core's decoded stream with the groups it matched, for
  // reading a failure (+dump=CORE).
  int dump_core = -1;

  function automatic void dump_stream(int core);
    for (int number = 0; number < events[core].size(); number++)
      $display("dump core %0d lane %0d: %s", core, events[core][number].cycle, describe(events[core][number]));
    for (int index = 0; index < groups[core].size(); index++)
      $display("dump core %0d group %0d retired %0d events %0d done %0d status %0d", core, index,
               groups[core][index].retire, event_count(groups[core][index]), done_at[core][index],
               status_of(groups[core][index].retire));
  endfunction

  // MAIN

  initial begin
    logic [31:0] id;
    automatic int watchdog_cycles = 200000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("dump=%d", dump_core))
      dump_core = -1;
    for (int stream = 0; stream <= CORES; stream++)
      random_state[stream] = 64'h9e37_79b9_7f4a_7c15 * longint'(seed * 8 + stream + 1);
    $readmemh("tests/cases/latency_groups.hex", case_groups);
    $readmemh("tests/cases/latency_packets.hex", case_packets);
    if ($isunknown(case_groups[0]) || $isunknown(case_packets[0])
        || case_groups[0][95:48] == 48'h0 || case_packets[0][79:72] == 8'h00)
      fail("tests/cases/latency_groups.hex or latency_packets.hex not read");

    fork
      begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();
    expect_register(STATUS, 32'h0000_01f0, 32'hffff_ffff);
    read_register(ID, id);
    if (id[31:8] !== 24'h5445_01 || !(id[7:0] inside {8'd12, 8'd16, 8'd20})) begin
      fail($sformatf("ID reads 0x%08h, no record width to decode with", id));
    end else begin
      record_bytes = int'(id[7:0]);
    end
    $display("test %s, seed %0d, record width %0d bytes, clk_core period %0.3f ns",
             test_name, seed, record_bytes, period_ns);

    case (test_name)
      "sustained": test_sustained();
      "idle": test_idle();
      "overflow": test_overflow();
      "reset_core": test_reset(0);
      "reset_half": test_reset(1);
      "reset_quarter": test_reset(2);
      "enable": test_enable();
      "latency": test_latency();
      "axi": test_axi();
      "random": test_random();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "idle")
      stop_and_drain();

    for (int core = 0; core < CORES; core++) begin
      check_core(core);
      if (core == dump_core)
        dump_stream(core);
      check_triggers(core);
      if (pending[core].size() != 0 && reset_assert.size() == 0)
        fail($sformatf("core %0d: %0d bytes of a part packet left at the end", core, pending[core].size()));
      if (lost_read[core] >= 0 && lost_read[core] != lost[core])
        fail($sformatf("core %0d: LOST reads %0d, the stream shows %0d lost groups",
                       core, lost_read[core], lost[core]));
      $display("core %0d: %0d groups, %0d traced, %0d events, %0d records, %0d lost",
               core, groups[core].size(), traced[core].size(), events[core].size(),
               records_seen[core], lost[core]);
    end
    for (int core = 0; core < CORES; core++)
      if (expect_flag[core])
        fail($sformatf("core %0d: no record after the last domain reset", core));
    if (test_name == "enable")
      for (int core = 0; core < CORES; core++)
        if (period_checks[core] < 3)
          fail($sformatf("core %0d: only %0d sync distances checked", core, period_checks[core]));
    if (words.size() != 0)
      fail($sformatf("%0d lane words of a part record left at the end", words.size()));
    check_flushes();
    $display("drain tails checked: %0d", tail_checks);
    check_fifo_latency();
    if (test_name == "latency") begin
      check_latency();
      for (int core = 0; core < CORES; core++)
        check_directed_packets(core);
    end
    if (test_name == "overflow")
      for (int core = 0; core < CORES; core++) begin
        if (lost[core] == 0)
          fail($sformatf("core %0d: the overflow test lost no group", core));
        if (far_patterns[core] == 0)
          fail($sformatf("core %0d: no trigger right after an overflow sync group with a 6-byte address", core));
      end
    check_flush_bounds();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
