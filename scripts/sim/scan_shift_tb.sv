`timescale 1ns/1ps

module scan_shift_tb;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int cycles = 0;                     // shift cycles begun, read by the flop value reader

  // Functional inputs are held, and clk_core stays low through the shift.
  centaurus_te dut (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .rst_core_n(1'b1),
    .rst_half_n(1'b1),
    .rst_quarter_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rt0_valid(1'b0), .rt0_br_valid(2'b0), .rt0_br_taken(2'b0), .rt0_br_indirect(2'b0),
    .rt0_excp(1'b0), .rt0_target(48'b0), .rt0_pc(48'b0), .rt0_ctx(16'b0),
    .rt1_valid(1'b0), .rt1_br_valid(2'b0), .rt1_br_taken(2'b0), .rt1_br_indirect(2'b0),
    .rt1_excp(1'b0), .rt1_target(48'b0), .rt1_pc(48'b0), .rt1_ctx(16'b0),
    .rt2_valid(1'b0), .rt2_br_valid(2'b0), .rt2_br_taken(2'b0), .rt2_br_indirect(2'b0),
    .rt2_excp(1'b0), .rt2_target(48'b0), .rt2_pc(48'b0), .rt2_ctx(16'b0),
    .rt3_valid(1'b0), .rt3_br_valid(2'b0), .rt3_br_taken(2'b0), .rt3_br_indirect(2'b0),
    .rt3_excp(1'b0), .rt3_target(48'b0), .rt3_pc(48'b0), .rt3_ctx(16'b0),
    .phy_lane0(), .phy_lane1(), .phy_lane2(), .phy_lane3(), .phy_valid(), .clk_quarter_out(),
    .axi_awvalid(1'b0), .axi_awaddr(12'b0), .axi_wvalid(1'b0), .axi_wdata(32'b0), .axi_wstrb(4'b0),
    .axi_bready(1'b0), .axi_arvalid(1'b0), .axi_araddr(12'b0), .axi_rready(1'b0),
    .axi_awready(), .axi_wready(), .axi_bvalid(), .axi_bresp(), .axi_arready(), .axi_rvalid(),
    .axi_rdata(), .axi_rresp(),
    .sb_timestamp(64'b0), .sb_trigger(1'b0), .sb_flush(1'b0), .sb_flush_done(), .clk_half_out()
  );

  // SHIFT
  // A cycle starts on the rising edge of scan_clk. The inputs change 2 ns into it,
  // falling-edge flops capture at 5 ns and the outputs are read at 9 ns. scan_clk starts
  // low so that the clock gate latches are open before the first edge, because a gated
  // clock leaving X at a falling edge would load X into the falling-edge flops.
  initial begin
    string stimulus_file;
    string response_file;
    int stimulus;
    int response;
    logic [15:0] value;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan shift: +stimulus= and +response= are both needed");
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0)
      $fatal(1, "scan shift: cannot open %s or %s", stimulus_file, response_file);

    #1 scan_clk = 1'b1;
    while ($fscanf(stimulus, "%b\n", value) == 1) begin
      #2 scan_in = value;
      #3 scan_clk = 1'b0;
      #4 $fdisplay(response, "%b", scan_out);
      #1 scan_clk = 1'b1;
      cycles++;
    end
    $fclose(stimulus);
    $fclose(response);
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule
