// The unmutated register file wrapper beside a mutated copy, compared at the macro pins.
module sram_miter #(
    parameter bit SAME_WRITE_LATCH = 1
) (
    input logic        write_clk,
    input logic        read_clk,
    input logic        write_enable,
    input logic [6:0]  write_address,
    input logic [63:0] write_data,
    input logic [7:0]  write_mask,
    input logic        read_enable,
    input logic [6:0]  read_address,
    input logic [63:0] macro_data
);

    logic        o_wclk, m_wclk, o_wen, m_wen, o_rclk, m_rclk, o_ren, m_ren;
    logic [6:0]  o_waddr, m_waddr, o_raddr, m_raddr;
    logic [63:0] o_wdata, m_wdata, o_wmask, m_wmask;
    logic        o_wen_fall, m_wen_fall, o_ren_fall, m_ren_fall;
    logic [6:0]  o_waddr_fall, m_waddr_fall, o_raddr_fall, m_raddr_fall;
    logic [63:0] o_wdata_fall, m_wdata_fall;
    logic [7:0]  o_wmask_fall, m_wmask_fall;
    logic        o_wlatch, m_wlatch, o_rlatch, m_rlatch;

    sram_orig orig (
        .write_clk, .read_clk, .test_enable (1'b0),
        .write_enable, .write_address, .write_data, .write_mask,
        .read_enable, .read_address, .read_data (),
        .u_macro_wclk (o_wclk), .u_macro_wen_in (o_wen), .u_macro_waddr_in (o_waddr),
        .u_macro_wdata_in (o_wdata), .u_macro_wmask_in (o_wmask),
        .u_macro_rclk (o_rclk), .u_macro_ren_in (o_ren), .u_macro_raddr_in (o_raddr),
        .u_macro_rdata_out (macro_data),
        .write_enable_fall (o_wen_fall), .write_address_fall (o_waddr_fall),
        .write_data_fall (o_wdata_fall), .write_mask_fall (o_wmask_fall),
        .read_enable_fall (o_ren_fall), .read_address_fall (o_raddr_fall),
        .\u_write_gate.u_icg.enable_latch (o_wlatch),
        .\u_read_gate.u_icg.enable_latch (o_rlatch)
    );

    `MUTANT mutant (
        .write_clk, .read_clk, .test_enable (1'b0),
        .write_enable, .write_address, .write_data, .write_mask,
        .read_enable, .read_address, .read_data (),
        .u_macro_wclk (m_wclk), .u_macro_wen_in (m_wen), .u_macro_waddr_in (m_waddr),
        .u_macro_wdata_in (m_wdata), .u_macro_wmask_in (m_wmask),
        .u_macro_rclk (m_rclk), .u_macro_ren_in (m_ren), .u_macro_raddr_in (m_raddr),
        .u_macro_rdata_out (macro_data),
        .write_enable_fall (m_wen_fall), .write_address_fall (m_waddr_fall),
        .write_data_fall (m_wdata_fall), .write_mask_fall (m_wmask_fall),
        .read_enable_fall (m_ren_fall), .read_address_fall (m_raddr_fall),
        .\u_write_gate.u_icg.enable_latch (m_wlatch),
        .\u_read_gate.u_icg.enable_latch (m_rlatch)
    );

    // EDGES
    logic o_wclk_past = 1'b0;
    logic m_wclk_past = 1'b0;
    logic o_rclk_past = 1'b0;
    logic m_rclk_past = 1'b0;
    logic write_clk_past = 1'b0;

    always @($global_clock) begin
        o_wclk_past    <= o_wclk;
        m_wclk_past    <= m_wclk;
        o_rclk_past    <= o_rclk;
        m_rclk_past    <= m_rclk;
        write_clk_past <= write_clk;
    end

    logic o_write, m_write, o_read, m_read;

    assign o_write = o_wclk && !o_wclk_past && o_wen;
    assign m_write = m_wclk && !m_wclk_past && m_wen;
    assign o_read  = o_rclk && !o_rclk_past && o_ren;
    assign m_read  = m_rclk && !m_rclk_past && m_ren;

    // EVENTS
    always @(*) begin
        assert (o_write == m_write);
        if (o_write) begin
            assert (o_waddr == m_waddr);
            assert (o_wdata == m_wdata);
            assert (o_wmask == m_wmask);
        end
        assert (o_read == m_read);
        if (o_read) begin
            assert (o_raddr == m_raddr);
        end
    end

    // STATE
    // The input registers see the same pins, and the unmutated write gate
    // holds the registered enable while write_clk is high.
    always @(*) begin
        assert (o_wen_fall == m_wen_fall);
        assert (o_waddr_fall == m_waddr_fall);
        assert (o_wdata_fall == m_wdata_fall);
        assert (o_wmask_fall == m_wmask_fall);
        assert (o_ren_fall == m_ren_fall);
        assert (o_raddr_fall == m_raddr_fall);
        assert (o_rlatch == m_rlatch);
        if (SAME_WRITE_LATCH) begin
            assert (o_wlatch == m_wlatch);
        end
        if (write_clk) begin
            assert (o_wlatch == o_wen_fall);
        end
        assert (o_wclk_past == (write_clk_past && o_wlatch) || !write_clk);
    end

endmodule
