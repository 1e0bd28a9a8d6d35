// AXI4-Lite slave, configuration and status registers, timestamp and sideband on clk_half.
module te_regs #(
    parameter int ASM_BYTES = 16
) (
    input  logic             clk,        // free-running clk_half
    input  logic             rst_half,

    // AXI4-Lite
    input  logic             axi_awvalid,
    output logic             axi_awready,
    input  logic [11:0]      axi_awaddr,
    input  logic             axi_wvalid,
    output logic             axi_wready,
    input  logic [31:0]      axi_wdata,
    input  logic [3:0]       axi_wstrb,
    output logic             axi_bvalid,
    input  logic             axi_bready,
    output logic [1:0]       axi_bresp,
    input  logic             axi_arvalid,
    output logic             axi_arready,
    input  logic [11:0]      axi_araddr,
    output logic             axi_rvalid,
    input  logic             axi_rready,
    output logic [31:0]      axi_rdata,
    output logic [1:0]       axi_rresp,

    // Sideband
    input  logic [63:0]      sb_timestamp,
    input  logic             sb_trigger,
    input  logic             sb_flush,
    output logic             sb_flush_done,

    // Configuration to the slices
    output logic             trace_en,
    output logic [15:0]      sync_period,
    output logic [7:0]       close_cycles,
    output logic             trigger_toggle,
    output logic             flush_toggle,
    output logic             flush_request,  // flush_toggle changes on the next edge
    output logic [3:0]       lost_clear_toggle,
    output logic [63:0]      timestamp,
    output logic             ts_valid,

    // Status
    input  logic [3:0][31:0] lost_count,     // clk_core registers in the slices
    input  logic [3:0]       fifo_empty,
    input  logic             draining,
    input  logic             flush_done
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam int REG_CTRL         = 0;
    localparam int REG_STATUS       = 1;
    localparam int REG_SYNC_PERIOD  = 2;
    localparam int REG_CLOSE_CYCLES = 3;
    localparam int REG_LOST0        = 4;
    localparam int REG_ID           = 8;

    localparam logic [31:0] ID_VALUE = {16'h5445, 8'd1, 8'(ASM_BYTES)};

    // WRITE CHANNEL
    // The address and data are registered while the ready is low and decoded
    // from those copies in the ready cycle, which AXI keeps stable.
    logic        write_ready;
    logic        write_fire;
    logic [9:0]  write_index;
    logic [15:0] write_data;     // no writable field above bit 15
    logic [1:0]  write_strobe;
    logic        write_valid_q;
    logic [1:0]  write_resp_q;
    logic        write_in_map;

    assign write_fire   = write_ready && axi_awvalid && axi_wvalid;
    assign write_in_map = write_index <= 10'(REG_ID);

    always_ff @(posedge clk) begin
        if (!write_ready) begin
            write_index  <= axi_awaddr[11:2];
            write_data   <= axi_wdata[15:0];
            write_strobe <= axi_wstrb[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_half) begin
            write_ready   <= 1'b0;
            write_valid_q <= 1'b0;
            write_resp_q  <= RESP_OKAY;
        end else begin
            write_ready <= axi_awvalid && axi_wvalid && !write_ready && !write_valid_q;

            if (write_fire) begin
                write_valid_q <= 1'b1;
                write_resp_q  <= write_in_map ? RESP_OKAY : RESP_SLVERR;
            end else if (axi_bready) begin
                write_valid_q <= 1'b0;
            end
        end
    end

    // Readies and responses are masked in the first reset cycle as well, when
    // the registers behind them have not yet seen the reset.
    assign axi_awready = write_ready && !rst_half;
    assign axi_wready  = write_ready && !rst_half;
    assign axi_bvalid  = write_valid_q && !rst_half;
    assign axi_bresp   = write_resp_q;

    // READ CHANNEL
    logic        read_ready;
    logic        read_fire;
    logic [9:0]  read_index;
    logic        read_valid_q;
    logic [1:0]  read_resp_q;
    logic [31:0] read_data_q;
    logic [31:0] read_value;

    assign read_fire = read_ready && axi_arvalid;

    always_ff @(posedge clk) begin
        if (!read_ready) begin
            read_index <= axi_araddr[11:2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_half) begin
            read_ready   <= 1'b0;
            read_valid_q <= 1'b0;
            read_resp_q  <= RESP_OKAY;
            read_data_q  <= '0;
        end else begin
            read_ready <= axi_arvalid && !read_ready && !read_valid_q;

            if (read_fire) begin
                read_valid_q <= 1'b1;
                read_resp_q  <= (read_index <= 10'(REG_ID)) ? RESP_OKAY : RESP_SLVERR;
                read_data_q  <= read_value;
            end else if (axi_rready) begin
                read_valid_q <= 1'b0;
            end
        end
    end

    assign axi_arready = read_ready && !rst_half;
    assign axi_rvalid  = read_valid_q && !rst_half;
    assign axi_rresp   = read_resp_q;
    assign axi_rdata   = read_data_q;

    // CONFIGURATION REGISTERS
    logic [15:0] sync_period_q;
    logic [7:0]  close_cycles_q;

    always_ff @(posedge clk) begin
        if (rst_half) begin
            trace_en          <= 1'b0;
            sync_period_q     <= 16'h0100;
            close_cycles_q    <= 8'h10;
            lost_clear_toggle <= '0;
        end else if (write_fire) begin
            case (write_index)
                10'(REG_CTRL): begin
                    if (write_strobe[0]) trace_en <= write_data[0];
                end
                10'(REG_SYNC_PERIOD): begin
                    if (write_strobe[0]) sync_period_q[7:0]  <= write_data[7:0];
                    if (write_strobe[1]) sync_period_q[15:8] <= write_data[15:8];
                end
                10'(REG_CLOSE_CYCLES): begin
                    if (write_strobe[0]) close_cycles_q <= write_data[7:0];
                end
                10'(REG_LOST0):     lost_clear_toggle[0] <= !lost_clear_toggle[0];
                10'(REG_LOST0 + 1): lost_clear_toggle[1] <= !lost_clear_toggle[1];
                10'(REG_LOST0 + 2): lost_clear_toggle[2] <= !lost_clear_toggle[2];
                10'(REG_LOST0 + 3): lost_clear_toggle[3] <= !lost_clear_toggle[3];
                default: ;
            endcase
        end
    end

    assign sync_period  = (sync_period_q[15:4] == '0) ? 16'd16 : sync_period_q;
    assign close_cycles = (close_cycles_q == '0) ? 8'd1 : close_cycles_q;

    // READ MUX
    logic active;
    logic idle;
    logic [31:0] status_value;

    assign active       = trace_en;
    assign idle         = !active && !draining;
    assign status_value = {23'd0, idle, fifo_empty, 2'd0, draining, active};

    always_comb begin
        case (read_index)
            10'(REG_CTRL):         read_value = {31'd0, trace_en};
            10'(REG_STATUS):       read_value = status_value;
            10'(REG_SYNC_PERIOD):  read_value = {16'd0, sync_period_q};
            10'(REG_CLOSE_CYCLES): read_value = {24'd0, close_cycles_q};
            10'(REG_LOST0):        read_value = lost_count[0];
            10'(REG_LOST0 + 1):    read_value = lost_count[1];
            10'(REG_LOST0 + 2):    read_value = lost_count[2];
            10'(REG_LOST0 + 3):    read_value = lost_count[3];
            10'(REG_ID):           read_value = ID_VALUE;
            default:               read_value = '0;
        endcase
    end

    // SIDEBAND
    logic trigger_request;

    always_ff @(posedge clk) begin
        if (rst_half) begin
            trigger_request <= 1'b0;
            flush_request   <= 1'b0;
            trigger_toggle  <= 1'b0;
            flush_toggle    <= 1'b0;
            sb_flush_done   <= 1'b0;
            ts_valid        <= 1'b0;
        end else begin
            trigger_request <= sb_trigger;
            flush_request   <= sb_flush;
            trigger_toggle  <= trigger_toggle ^ (trigger_request && trace_en);
            flush_toggle    <= flush_toggle ^ flush_request;
            sb_flush_done   <= flush_done;
            ts_valid        <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        timestamp <= sb_timestamp;
    end

endmodule
