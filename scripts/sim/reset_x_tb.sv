`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam int HANDSHAKE_LIMIT = 64;        // clk_half cycles for an AXI transfer
  localparam int FLUSH_LIMIT = 4000;          // clk_core cycles for sb_flush_done
  localparam int IDLE_LIMIT = 20000;          // clk_core cycles for STATUS.IDLE after disable
  localparam int WATCHDOG = 40000;            // clk_core cycles for the whole run

  // PINS

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_quarter_n = 1'b0;
  wire [15:0] scan_out;

  logic rt_valid [4];
  logic [1:0] rt_br_valid [4];
  logic [1:0] rt_br_taken [4];
  logic [1:0] rt_br_indirect [4];
  logic [47:0] rt_target [4];
  logic [47:0] rt_pc [4];

  wire [31:0] phy_lane [4];
  wire [3:0] phy_valid;
  wire clk_quarter_out;
  wire clk_half_out;

  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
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

  logic sb_flush = 1'b0;
  wire sb_flush_done;

  initial
    for (int core = 0; core < 4; core++) begin
      rt_valid[core] = 1'b0;
      rt_br_valid[core] = '0;
      rt_br_taken[core] = '0;
      rt_br_indirect[core] = '0;
      rt_target[core] = '0;
      rt_pc[core] = '0;
    end

  centaurus_te dut (
    .clk_core(clk_core), .scan_clk(1'b0),
    .rst_n(rst_n), .rst_core_n(rst_core_n), .rst_half_n(rst_half_n), .rst_quarter_n(rst_quarter_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'b0), .scan_out(scan_out),
    .rt0_valid(rt_valid[0]), .rt0_br_valid(rt_br_valid[0]), .rt0_br_taken(rt_br_taken[0]),
    .rt0_br_indirect(rt_br_indirect[0]), .rt0_excp(1'b0), .rt0_target(rt_target[0]), .rt0_pc(rt_pc[0]),
    .rt0_ctx(16'h0100),
    .rt1_valid(rt_valid[1]), .rt1_br_valid(rt_br_valid[1]), .rt1_br_taken(rt_br_taken[1]),
    .rt1_br_indirect(rt_br_indirect[1]), .rt1_excp(1'b0), .rt1_target(rt_target[1]), .rt1_pc(rt_pc[1]),
    .rt1_ctx(16'h0101),
    .rt2_valid(rt_valid[2]), .rt2_br_valid(rt_br_valid[2]), .rt2_br_taken(rt_br_taken[2]),
    .rt2_br_indirect(rt_br_indirect[2]), .rt2_excp(1'b0), .rt2_target(rt_target[2]), .rt2_pc(rt_pc[2]),
    .rt2_ctx(16'h0102),
    .rt3_valid(rt_valid[3]), .rt3_br_valid(rt_br_valid[3]), .rt3_br_taken(rt_br_taken[3]),
    .rt3_br_indirect(rt_br_indirect[3]), .rt3_excp(1'b0), .rt3_target(rt_target[3]), .rt3_pc(rt_pc[3]),
    .rt3_ctx(16'h0103),
    .phy_lane0(phy_lane[0]), .phy_lane1(phy_lane[1]), .phy_lane2(phy_lane[2]), .phy_lane3(phy_lane[3]),
    .phy_valid(phy_valid), .clk_quarter_out(clk_quarter_out),
    .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr), .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata),
    .axi_wstrb(4'hf), .axi_bready(axi_bready), .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr),
    .axi_rready(axi_rready), .axi_awready(axi_awready), .axi_wready(axi_wready), .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp), .axi_arready(axi_arready), .axi_rvalid(axi_rvalid), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .sb_timestamp(64'h0123_4567_89ab_cdef), .sb_trigger(1'b0), .sb_flush(sb_flush),
    .sb_flush_done(sb_flush_done), .clk_half_out(clk_half_out)
  );

  always #0.5 clk_core = ~clk_core;

  // UNKNOWN OUTPUTS
  // Every output is read at the falling edge of clk_core, half a cycle from any clock edge.
  localparam int OUTPUTS = 13;
  localparam string NAMES [OUTPUTS] = '{"phy_valid", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_arready", "axi_rvalid", "sb_flush_done", "clk_half_out", "clk_quarter_out", "scan_out",
    "axi_bresp", "axi_rresp", "axi_rdata"};
  bit checking = 1'b0;
  int cycle = 0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int lane_unknown [2];
  int lane_samples [2];
  logic [15:0] scan_out_unknown = '0;         // bits seen unknown at least once

  initial
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

  function automatic void sample(int index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (first_unknown[index] < 0)
        first_unknown[index] = cycle;
    end
  endfunction

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      sample(0, $isunknown(phy_valid));
      sample(1, $isunknown(axi_awready));
      sample(2, $isunknown(axi_wready));
      sample(3, $isunknown(axi_bvalid));
      sample(4, $isunknown(axi_arready));
      sample(5, $isunknown(axi_rvalid));
      sample(6, $isunknown(sb_flush_done));
      sample(7, $isunknown(clk_half_out));
      sample(8, $isunknown(clk_quarter_out));
      sample(9, $isunknown(scan_out));
      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain]))
          scan_out_unknown[chain] = 1'b1;
      if (axi_bvalid === 1'b1)
        sample(10, $isunknown(axi_bresp));
      if (axi_rvalid === 1'b1) begin
        sample(11, $isunknown(axi_rresp));
        sample(12, $isunknown(axi_rdata));
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_samples[phy_valid[lane] === 1'b1]++;
        if ($isunknown(phy_lane[lane]))
          lane_unknown[phy_valid[lane] === 1'b1]++;
      end
    end
  end

  // AXI
  task automatic half_post();
    do @(negedge clk_core); while (clk_half_out !== 1'b1);
  endtask

  function automatic logic handshake(string what);
    case (what)
      "axi_awready": return axi_awready;
      "axi_bvalid": return axi_bvalid;
      "axi_arready": return axi_arready;
      default: return axi_rvalid;
    endcase
  endfunction

  // Returns in the clk_half cycle in which the signal is high, so that a valid that
  // rises as soon as the ready side is set is not missed.
  task automatic wait_ready(string what);
    int waited = 0;
    while (handshake(what) !== 1'b1) begin
      half_post();
      if (++waited > HANDSHAKE_LIMIT)
        give_up($sformatf("no %s within %0d clk_half cycles", what, HANDSHAKE_LIMIT));
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    half_post();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_ready("axi_awready");
    half_post();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    wait_ready("axi_bvalid");
    half_post();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    half_post();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    wait_ready("axi_arready");
    half_post();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    wait_ready("axi_rvalid");
    data = axi_rdata;
    half_post();
    axi_rready = 1'b0;
  endtask

  // RETIRE TRAFFIC
  // Three groups in four cycles on every core, with an indirect branch in every eighth.
  bit traffic = 1'b0;
  int group = 0;

  always @(negedge clk_core) begin
    for (int core = 0; core < 4; core++) begin
      automatic logic [47:0] pc = 48'h0000_4000_0000 + 48'(core) * 48'h10_0000 + 48'(group) * 48'h10;
      rt_valid[core] = traffic && (group % 4 != core);
      rt_pc[core] = pc;
      if (group % 8 == 7) begin
        rt_br_valid[core] = 2'b01;
        rt_br_taken[core] = 2'b01;
        rt_br_indirect[core] = 2'b01;
        rt_target[core] = pc + 48'(group) * 48'h1230;
      end else begin
        rt_br_valid[core] = 2'b11;
        rt_br_taken[core] = 2'(group);
        rt_br_indirect[core] = 2'b00;
        rt_target[core] = '0;
      end
    end
    if (traffic)
      group++;
  end

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int waited;

    // power-on order: rst_n first, the domain resets 16 clk_core cycles later
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    checking = 1'b1;
    $display("reset x-check: domain resets released at cycle %0d", cycle);

    repeat (64) @(negedge clk_core);
    axi_read(STATUS, status);
    $display("reset x-check: STATUS 0x%08h after reset", status);

    axi_write(CTRL, 32'h1);
    traffic = 1'b1;
    repeat (400) @(negedge clk_core);
    traffic = 1'b0;

    half_post();
    sb_flush = 1'b1;
    half_post();
    sb_flush = 1'b0;
    waited = 0;
    while (sb_flush_done !== 1'b1 && waited < FLUSH_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (sb_flush_done !== 1'b1)
      give_up($sformatf("no sb_flush_done within %0d clk_core cycles", FLUSH_LIMIT));
    $display("reset x-check: sb_flush_done %0d cycles after the request", waited);

    axi_write(CTRL, 32'h0);
    waited = cycle;
    do begin
      axi_read(STATUS, status);
      if (cycle - waited > IDLE_LIMIT)
        give_up($sformatf("STATUS.IDLE not set %0d cycles after disable", IDLE_LIMIT));
    end while (status[8] !== 1'b1);
    $display("reset x-check: STATUS 0x%08h after disable", status);
    repeat (64) @(negedge clk_core);

    report();
    $display("reset x-check: done at cycle %0d", cycle);
    $finish;
  end

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++)
      $display("output %s samples %0d unknown %0d first %0d", NAMES[index], samples[index],
               unknown[index], first_unknown[index]);
    $display("scan_out bits unknown %b", scan_out_unknown);
    $display("lanes idle samples %0d unknown %0d", lane_samples[0], lane_unknown[0]);
    $display("lanes valid samples %0d unknown %0d", lane_samples[1], lane_unknown[1]);
  endtask

  task automatic give_up(string message);
    report();
    $fatal(1, "reset x-check: %s", message);
  endtask

  // A clock output that stays unknown would hold the sequence in half_post forever.
  initial begin
    wait (cycle >= WATCHDOG);
    give_up($sformatf("still running after %0d clk_core cycles", WATCHDOG));
  end

endmodule
