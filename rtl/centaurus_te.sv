// Top level of the trace encoder for one four-core cluster.
module centaurus_te #(
    parameter int ASM_BYTES = 16
) (
    input  logic        clk_core,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic        rst_core_n,
    input  logic        rst_half_n,
    input  logic        rst_quarter_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    // Retire buses
    input  logic        rt0_valid,
    input  logic [1:0]  rt0_br_valid,
    input  logic [1:0]  rt0_br_taken,
    input  logic [1:0]  rt0_br_indirect,
    input  logic        rt0_excp,
    input  logic [47:0] rt0_target,
    input  logic [47:0] rt0_pc,
    input  logic [15:0] rt0_ctx,
    input  logic        rt1_valid,
    input  logic [1:0]  rt1_br_valid,
    input  logic [1:0]  rt1_br_taken,
    input  logic [1:0]  rt1_br_indirect,
    input  logic        rt1_excp,
    input  logic [47:0] rt1_target,
    input  logic [47:0] rt1_pc,
    input  logic [15:0] rt1_ctx,
    input  logic        rt2_valid,
    input  logic [1:0]  rt2_br_valid,
    input  logic [1:0]  rt2_br_taken,
    input  logic [1:0]  rt2_br_indirect,
    input  logic        rt2_excp,
    input  logic [47:0] rt2_target,
    input  logic [47:0] rt2_pc,
    input  logic [15:0] rt2_ctx,
    input  logic        rt3_valid,
    input  logic [1:0]  rt3_br_valid,
    input  logic [1:0]  rt3_br_taken,
    input  logic [1:0]  rt3_br_indirect,
    input  logic        rt3_excp,
    input  logic [47:0] rt3_target,
    input  logic [47:0] rt3_pc,
    input  logic [15:0] rt3_ctx,

    // Trace PHY
    output logic [31:0] phy_lane0,
    output logic [31:0] phy_lane1,
    output logic [31:0] phy_lane2,
    output logic [31:0] phy_lane3,
    output logic [3:0]  phy_valid,
    output logic        clk_quarter_out,

    // AXI4-Lite
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // Sideband
    input  logic [63:0] sb_timestamp,
    input  logic        sb_trigger,
    input  logic        sb_flush,
    output logic        sb_flush_done,
    output logic        clk_half_out
);

    localparam int RECORD_BITS  = 8 * ASM_BYTES;
    localparam int HAND_RECORDS = (ASM_BYTES == 12) ? 2 : 1;

    // Chains are stitched after placement.
    assign scan_out = '0;

    // CLOCKS AND RESETS
    logic       clk_half_root;
    logic [3:0] clk_slice;
    logic [3:0] clk_fifo_wr;
    logic [3:0] clk_fifo_rd;
    logic       clk_funnel;
    logic       clk_export;
    logic       export_enable;
    logic       rst_core;
    logic       rst_half;
    logic       rst_any;
    logic       half_phase;

    logic [3:0] slice_clk_req;
    logic [3:0] wr_clk_req;
    logic [3:0] rd_clk_req;
    logic       funnel_clk_req;
    logic       export_clk_req;

    te_clocks u_clocks (
        .clk_core         (clk_core),
        .scan_clk         (scan_clk),
        .rst_n            (rst_n),
        .rst_core_n       (rst_core_n),
        .rst_half_n       (rst_half_n),
        .rst_quarter_n    (rst_quarter_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .slice_clk_req    (slice_clk_req),
        .wr_clk_req       (wr_clk_req),
        .rd_clk_req       (rd_clk_req),
        .funnel_clk_req   (funnel_clk_req),
        .export_clk_req   (export_clk_req),
        .clk_core_root    (),
        .clk_half_root    (clk_half_root),
        .clk_quarter_root (),
        .clk_half_out     (clk_half_out),
        .clk_quarter_out  (clk_quarter_out),
        .clk_slice        (clk_slice),
        .clk_fifo_wr      (clk_fifo_wr),
        .clk_fifo_rd      (clk_fifo_rd),
        .clk_funnel       (clk_funnel),
        .clk_export       (clk_export),
        .export_enable    (export_enable),
        .rst_core         (rst_core),
        .rst_half         (rst_half),
        .rst_quarter      (),
        .rst_any          (rst_any),
        .half_phase       (half_phase)
    );

    // CONFIGURATION AND STATUS
    logic [3:0]                  slice_busy;
    logic [3:0]                  rd_empty;
    logic [3:0]                  rd_pop;
    logic [3:0]                  rd_valid;
    logic [3:0][RECORD_BITS-1:0] rd_data;
    logic [3:0][8:0]             pub_count;
    logic [3:0][8:0]             rd_count;

    logic             trace_en;
    logic [15:0]      sync_period;
    logic [7:0]       close_cycles;
    logic             trigger_toggle;
    logic             flush_toggle;
    logic             flush_request;
    logic [3:0]       lost_clear_toggle;
    logic [63:0]      timestamp;
    logic             ts_valid;
    logic [3:0][31:0] lost_count;
    logic             draining;
    logic             flush_done;

    te_regs #(
        .ASM_BYTES (ASM_BYTES)
    ) u_regs (
        .clk               (clk_half_root),
        .rst_half          (rst_half),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .sb_timestamp      (sb_timestamp),
        .sb_trigger        (sb_trigger),
        .sb_flush          (sb_flush),
        .sb_flush_done     (sb_flush_done),
        .trace_en          (trace_en),
        .sync_period       (sync_period),
        .close_cycles      (close_cycles),
        .trigger_toggle    (trigger_toggle),
        .flush_toggle      (flush_toggle),
        .flush_request     (flush_request),
        .lost_clear_toggle (lost_clear_toggle),
        .timestamp         (timestamp),
        .ts_valid          (ts_valid),
        .lost_count        (lost_count),
        .fifo_empty        (rd_empty),
        .draining          (draining),
        .flush_done        (flush_done)
    );

    // SLICES
    te_slice #(
        .ASM_BYTES (ASM_BYTES),
        .CORE_ID   (0)
    ) u_slice0 (
        .clk_slice         (clk_slice[0]),
        .clk_fifo_wr       (clk_fifo_wr[0]),
        .clk_fifo_rd       (clk_fifo_rd[0]),
        .scan_en           (scan_en),
        .rst_core          (rst_core),
        .rst_half          (rst_half),
        .rst_any           (rst_any),
        .rt_valid          (rt0_valid),
        .rt_br_valid       (rt0_br_valid),
        .rt_br_taken       (rt0_br_taken),
        .rt_br_indirect    (rt0_br_indirect),
        .rt_excp           (rt0_excp),
        .rt_target         (rt0_target),
        .rt_pc             (rt0_pc),
        .rt_ctx            (rt0_ctx),
        .trace_en          (trace_en),
        .sync_period       (sync_period),
        .close_cycles      (close_cycles),
        .trigger_toggle    (trigger_toggle),
        .flush_toggle      (flush_toggle),
        .lost_clear_toggle (lost_clear_toggle[0]),
        .timestamp         (timestamp),
        .ts_valid          (ts_valid),
        .lost_count        (lost_count[0]),
        .slice_clk_req     (slice_clk_req[0]),
        .wr_clk_req        (wr_clk_req[0]),
        .busy              (slice_busy[0]),
        .rd_clk_req        (rd_clk_req[0]),
        .rd_empty          (rd_empty[0]),
        .rd_pop            (rd_pop[0]),
        .rd_valid          (rd_valid[0]),
        .rd_data           (rd_data[0]),
        .pub_count         (pub_count[0]),
        .rd_count          (rd_count[0])
    );

    te_slice #(
        .ASM_BYTES (ASM_BYTES),
        .CORE_ID   (1)
    ) u_slice1 (
        .clk_slice         (clk_slice[1]),
        .clk_fifo_wr       (clk_fifo_wr[1]),
        .clk_fifo_rd       (clk_fifo_rd[1]),
        .scan_en           (scan_en),
        .rst_core          (rst_core),
        .rst_half          (rst_half),
        .rst_any           (rst_any),
        .rt_valid          (rt1_valid),
        .rt_br_valid       (rt1_br_valid),
        .rt_br_taken       (rt1_br_taken),
        .rt_br_indirect    (rt1_br_indirect),
        .rt_excp           (rt1_excp),
        .rt_target         (rt1_target),
        .rt_pc             (rt1_pc),
        .rt_ctx            (rt1_ctx),
        .trace_en          (trace_en),
        .sync_period       (sync_period),
        .close_cycles      (close_cycles),
        .trigger_toggle    (trigger_toggle),
        .flush_toggle      (flush_toggle),
        .lost_clear_toggle (lost_clear_toggle[1]),
        .timestamp         (timestamp),
        .ts_valid          (ts_valid),
        .lost_count        (lost_count[1]),
        .slice_clk_req     (slice_clk_req[1]),
        .wr_clk_req        (wr_clk_req[1]),
        .busy              (slice_busy[1]),
        .rd_clk_req        (rd_clk_req[1]),
        .rd_empty          (rd_empty[1]),
        .rd_pop            (rd_pop[1]),
        .rd_valid          (rd_valid[1]),
        .rd_data           (rd_data[1]),
        .pub_count         (pub_count[1]),
        .rd_count          (rd_count[1])
    );

    te_slice #(
        .ASM_BYTES (ASM_BYTES),
        .CORE_ID   (2)
    ) u_slice2 (
        .clk_slice         (clk_slice[2]),
        .clk_fifo_wr       (clk_fifo_wr[2]),
        .clk_fifo_rd       (clk_fifo_rd[2]),
        .scan_en           (scan_en),
        .rst_core          (rst_core),
        .rst_half          (rst_half),
        .rst_any           (rst_any),
        .rt_valid          (rt2_valid),
        .rt_br_valid       (rt2_br_valid),
        .rt_br_taken       (rt2_br_taken),
        .rt_br_indirect    (rt2_br_indirect),
        .rt_excp           (rt2_excp),
        .rt_target         (rt2_target),
        .rt_pc             (rt2_pc),
        .rt_ctx            (rt2_ctx),
        .trace_en          (trace_en),
        .sync_period       (sync_period),
        .close_cycles      (close_cycles),
        .trigger_toggle    (trigger_toggle),
        .flush_toggle      (flush_toggle),
        .lost_clear_toggle (lost_clear_toggle[2]),
        .timestamp         (timestamp),
        .ts_valid          (ts_valid),
        .lost_count        (lost_count[2]),
        .slice_clk_req     (slice_clk_req[2]),
        .wr_clk_req        (wr_clk_req[2]),
        .busy              (slice_busy[2]),
        .rd_clk_req        (rd_clk_req[2]),
        .rd_empty          (rd_empty[2]),
        .rd_pop            (rd_pop[2]),
        .rd_valid          (rd_valid[2]),
        .rd_data           (rd_data[2]),
        .pub_count         (pub_count[2]),
        .rd_count          (rd_count[2])
    );

    te_slice #(
        .ASM_BYTES (ASM_BYTES),
        .CORE_ID   (3)
    ) u_slice3 (
        .clk_slice         (clk_slice[3]),
        .clk_fifo_wr       (clk_fifo_wr[3]),
        .clk_fifo_rd       (clk_fifo_rd[3]),
        .scan_en           (scan_en),
        .rst_core          (rst_core),
        .rst_half          (rst_half),
        .rst_any           (rst_any),
        .rt_valid          (rt3_valid),
        .rt_br_valid       (rt3_br_valid),
        .rt_br_taken       (rt3_br_taken),
        .rt_br_indirect    (rt3_br_indirect),
        .rt_excp           (rt3_excp),
        .rt_target         (rt3_target),
        .rt_pc             (rt3_pc),
        .rt_ctx            (rt3_ctx),
        .trace_en          (trace_en),
        .sync_period       (sync_period),
        .close_cycles      (close_cycles),
        .trigger_toggle    (trigger_toggle),
        .flush_toggle      (flush_toggle),
        .lost_clear_toggle (lost_clear_toggle[3]),
        .timestamp         (timestamp),
        .ts_valid          (ts_valid),
        .lost_count        (lost_count[3]),
        .slice_clk_req     (slice_clk_req[3]),
        .wr_clk_req        (wr_clk_req[3]),
        .busy              (slice_busy[3]),
        .rd_clk_req        (rd_clk_req[3]),
        .rd_empty          (rd_empty[3]),
        .rd_pop            (rd_pop[3]),
        .rd_valid          (rd_valid[3]),
        .rd_data           (rd_data[3]),
        .pub_count         (pub_count[3]),
        .rd_count          (rd_count[3])
    );

    // FUNNEL AND EXPORT
    logic [HAND_RECORDS-1:0]                  hand_valid;
    logic [HAND_RECORDS-1:0][RECORD_BITS-1:0] hand_data;
    logic [1:0]                               export_take;
    logic                                     export_busy;

    te_funnel #(
        .ASM_BYTES (ASM_BYTES)
    ) u_funnel (
        .clk_funnel       (clk_funnel),
        .rst_any          (rst_any),
        .half_phase       (half_phase),
        .trace_en         (trace_en),
        .flush_toggle     (flush_toggle),
        .flush_request    (flush_request),
        .rd_empty         (rd_empty),
        .rd_pop           (rd_pop),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .pub_count        (pub_count),
        .rd_count         (rd_count),
        .slice_busy       (slice_busy),
        .hand_valid       (hand_valid),
        .hand_data        (hand_data),
        .export_take      (export_take),
        .export_enable    (export_enable),
        .export_busy      (export_busy),
        .draining         (draining),
        .flush_done       (flush_done),
        .funnel_clk_req   (funnel_clk_req)
    );

    te_export #(
        .ASM_BYTES (ASM_BYTES)
    ) u_export (
        .clk_export     (clk_export),
        .rst_any        (rst_any),
        .hand_valid     (hand_valid),
        .hand_data      (hand_data),
        .export_take    (export_take),
        .export_busy    (export_busy),
        .export_clk_req (export_clk_req),
        .phy_lane0      (phy_lane0),
        .phy_lane1      (phy_lane1),
        .phy_lane2      (phy_lane2),
        .phy_lane3      (phy_lane3),
        .phy_valid      (phy_valid)
    );

endmodule
