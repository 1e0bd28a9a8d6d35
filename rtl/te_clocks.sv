// Scan clock muxes, clock divider, root clock gates and reset synchronizers.
module te_clocks (
    input  logic       clk_core,
    input  logic       scan_clk,
    input  logic       rst_n,
    input  logic       rst_core_n,
    input  logic       rst_half_n,
    input  logic       rst_quarter_n,
    input  logic       scan_mode,
    input  logic       scan_en,

    // Gate requests
    input  logic [3:0] slice_clk_req,    // clk_core
    input  logic [3:0] wr_clk_req,       // clk_core
    input  logic [3:0] rd_clk_req,       // clk_half
    input  logic       funnel_clk_req,   // clk_half
    input  logic       export_clk_req,   // clk_quarter

    // Free-running roots and forwarded clocks
    output logic       clk_core_root,
    output logic       clk_half_root,
    output logic       clk_quarter_root,
    output logic       clk_half_out,
    output logic       clk_quarter_out,

    // Gated clocks
    output logic [3:0] clk_slice,
    output logic [3:0] clk_fifo_wr,
    output logic [3:0] clk_fifo_rd,
    output logic       clk_funnel,
    output logic       clk_export,
    output logic       export_enable,     // registered enable of the export gate

    // Domain resets
    output logic       rst_core,
    output logic       rst_half,
    output logic       rst_quarter,
    output logic       rst_any,

    output logic       half_phase
);

    // ROOT CLOCK
    te_clock_mux u_core_mux (
        .clk_a   (clk_core),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_core_root)
    );

    // DIVIDER
    logic       rst_div;
    logic [1:0] divider;

    te_sync u_sync_div (
        .clk       (clk_core_root),
        .reset_in  (rst_n),
        .reset_out (rst_div)
    );

    always_ff @(posedge clk_core_root) begin
        if (rst_div) begin
            divider <= 2'b00;
        end else begin
            divider <= divider + 2'd1;
        end
    end

    // clk_half is the inverse of bit 0 so that both divided clocks rise on the
    // step from 01 to 10. The generated clocks are defined on the mux outputs.
    logic half_source;

    assign half_source = !divider[0];

    te_clock_mux u_half_mux (
        .clk_a   (half_source),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_half_root)
    );

    te_clock_mux u_quarter_mux (
        .clk_a   (divider[1]),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_quarter_root)
    );

    assign clk_half_out    = clk_half_root;
    assign clk_quarter_out = clk_quarter_root;

    // BEAT PHASE
    // half_phase is high in the clk_half cycle that holds divider values 00
    // and 01, which ends on a clk_quarter rising edge. Bit 1 is sampled on the
    // falling clk_half edge, where it does not change, because at a rising
    // edge a zero-delay simulation would see the divider's new value.
    logic quarter_level;

    always_ff @(negedge clk_half_root) begin
        quarter_level <= divider[1];
    end

    always_ff @(posedge clk_half_root) begin
        half_phase <= quarter_level;
    end

    // DOMAIN RESETS
    te_sync u_sync_core (
        .clk       (clk_core_root),
        .reset_in  (rst_core_n),
        .reset_out (rst_core)
    );

    te_sync u_sync_half (
        .clk       (clk_half_root),
        .reset_in  (rst_half_n),
        .reset_out (rst_half)
    );

    te_sync u_sync_quarter (
        .clk       (clk_quarter_root),
        .reset_in  (rst_quarter_n),
        .reset_out (rst_quarter)
    );

    assign rst_any = rst_core | rst_half | rst_quarter;

    // GATE ENABLES
    // Each enable is registered on the free-running root of its own gate and
    // ORed with rst_any on both sides of the register. The gate then passes
    // every edge while a domain reset is asserted and one edge after it ends.
    logic [3:0] slice_enable;
    logic [3:0] wr_enable;
    logic [3:0] rd_enable;
    logic       funnel_enable;

    always_ff @(posedge clk_core_root) begin
        slice_enable <= slice_clk_req | {4{rst_any}};
        wr_enable    <= wr_clk_req | {4{rst_any}};
    end

    always_ff @(posedge clk_half_root) begin
        rd_enable     <= rd_clk_req | {4{rst_any}};
        funnel_enable <= funnel_clk_req | rst_any;
    end

    always_ff @(posedge clk_quarter_root) begin
        export_enable <= export_clk_req | rst_any;
    end

    logic [3:0] slice_gate_open;
    logic [3:0] wr_gate_open;
    logic [3:0] rd_gate_open;
    logic       funnel_gate_open;
    logic       export_gate_open;

    assign slice_gate_open  = slice_enable | {4{rst_any}};
    assign wr_gate_open     = wr_enable | {4{rst_any}};
    assign rd_gate_open     = rd_enable | {4{rst_any}};
    assign funnel_gate_open = funnel_enable | rst_any;
    assign export_gate_open = export_enable | rst_any;

    // SLICE GATES
    te_clock_gate u_gate_slice0 (
        .clk         (clk_core_root),
        .enable      (slice_gate_open[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_slice[0])
    );

    te_clock_gate u_gate_slice1 (
        .clk         (clk_core_root),
        .enable      (slice_gate_open[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_slice[1])
    );

    te_clock_gate u_gate_slice2 (
        .clk         (clk_core_root),
        .enable      (slice_gate_open[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_slice[2])
    );

    te_clock_gate u_gate_slice3 (
        .clk         (clk_core_root),
        .enable      (slice_gate_open[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_slice[3])
    );

    // FIFO WRITE GATES
    te_clock_gate u_gate_wr0 (
        .clk         (clk_core_root),
        .enable      (wr_gate_open[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_wr[0])
    );

    te_clock_gate u_gate_wr1 (
        .clk         (clk_core_root),
        .enable      (wr_gate_open[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_wr[1])
    );

    te_clock_gate u_gate_wr2 (
        .clk         (clk_core_root),
        .enable      (wr_gate_open[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_wr[2])
    );

    te_clock_gate u_gate_wr3 (
        .clk         (clk_core_root),
        .enable      (wr_gate_open[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_wr[3])
    );

    // FIFO READ GATES
    te_clock_gate u_gate_rd0 (
        .clk         (clk_half_root),
        .enable      (rd_gate_open[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_rd[0])
    );

    te_clock_gate u_gate_rd1 (
        .clk         (clk_half_root),
        .enable      (rd_gate_open[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_rd[1])
    );

    te_clock_gate u_gate_rd2 (
        .clk         (clk_half_root),
        .enable      (rd_gate_open[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_rd[2])
    );

    te_clock_gate u_gate_rd3 (
        .clk         (clk_half_root),
        .enable      (rd_gate_open[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_fifo_rd[3])
    );

    // FUNNEL AND EXPORT GATES
    te_clock_gate u_gate_funnel (
        .clk         (clk_half_root),
        .enable      (funnel_gate_open),
        .test_enable (scan_en),
        .gated_clk   (clk_funnel)
    );

    te_clock_gate u_gate_export (
        .clk         (clk_quarter_root),
        .enable      (export_gate_open),
        .test_enable (scan_en),
        .gated_clk   (clk_export)
    );

endmodule
