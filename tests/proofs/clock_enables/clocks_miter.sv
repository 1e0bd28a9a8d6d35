// The unmutated clock unit beside a mutated one, each clocking its own copy of FIFO 1.
module clocks_miter (
    input logic         clk_core,
    input logic         rst_n,
    input logic         rst_core_n,
    input logic         rst_half_n,
    input logic         rst_quarter_n,
    input logic [3:0]   slice_clk_req,
    input logic [3:0]   wr_clk_req,
    input logic [3:0]   rd_clk_req,
    input logic         funnel_clk_req,
    input logic         export_clk_req,
    input logic         write_enable_next,
    input logic [1:0]   write_publish_next,
    input logic [7:0]   write_slot,
    input logic [127:0] write_data,
    input logic [15:0]  write_mask,
    input logic         read_pop,
    input logic [63:0]  macro_data
);

    // CLOCKS
    logic [3:0] o_clk_slice, m_clk_slice, o_clk_fifo_wr, m_clk_fifo_wr, o_clk_fifo_rd, m_clk_fifo_rd;
    logic       o_rst_any, m_rst_any;
    logic [3:0] o_wr_enable, m_wr_enable, o_slice_enable, m_slice_enable, o_rd_enable, m_rd_enable;
    logic [1:0] o_divider, m_divider;
    logic [7:0] o_syncs, m_syncs;
    logic       o_write_latch, m_write_latch;

    clocks_orig clocks_o (
        .clk_core, .scan_clk (1'b0), .rst_n, .rst_core_n, .rst_half_n, .rst_quarter_n,
        .scan_mode (1'b0), .scan_en (1'b0),
        .slice_clk_req, .wr_clk_req, .rd_clk_req, .funnel_clk_req, .export_clk_req,
        .clk_core_root (), .clk_half_root (), .clk_quarter_root (), .clk_half_out (), .clk_quarter_out (),
        .clk_slice (o_clk_slice), .clk_fifo_wr (o_clk_fifo_wr), .clk_fifo_rd (o_clk_fifo_rd),
        .clk_funnel (), .clk_export (), .export_enable (),
        .rst_core (), .rst_half (), .rst_quarter (), .rst_any (o_rst_any), .half_phase (),
        .divider (o_divider), .quarter_level (), .slice_enable (o_slice_enable), .wr_enable (o_wr_enable),
        .rd_enable (o_rd_enable), .funnel_enable (),
        .\u_sync_div.stage1 (o_syncs[0]), .\u_sync_div.stage2 (o_syncs[1]),
        .\u_sync_core.stage1 (o_syncs[2]), .\u_sync_core.stage2 (o_syncs[3]),
        .\u_sync_half.stage1 (o_syncs[4]), .\u_sync_half.stage2 (o_syncs[5]),
        .\u_sync_quarter.stage1 (o_syncs[6]), .\u_sync_quarter.stage2 (o_syncs[7]),
        .\u_gate_wr1.u_icg.enable_latch (o_write_latch)
    );

    `MUTANT clocks_m (
        .clk_core, .scan_clk (1'b0), .rst_n, .rst_core_n, .rst_half_n, .rst_quarter_n,
        .scan_mode (1'b0), .scan_en (1'b0),
        .slice_clk_req, .wr_clk_req, .rd_clk_req, .funnel_clk_req, .export_clk_req,
        .clk_core_root (), .clk_half_root (), .clk_quarter_root (), .clk_half_out (), .clk_quarter_out (),
        .clk_slice (m_clk_slice), .clk_fifo_wr (m_clk_fifo_wr), .clk_fifo_rd (m_clk_fifo_rd),
        .clk_funnel (), .clk_export (), .export_enable (),
        .rst_core (), .rst_half (), .rst_quarter (), .rst_any (m_rst_any), .half_phase (),
        .divider (m_divider), .quarter_level (), .slice_enable (m_slice_enable), .wr_enable (m_wr_enable),
        .rd_enable (m_rd_enable), .funnel_enable (),
        .\u_sync_div.stage1 (m_syncs[0]), .\u_sync_div.stage2 (m_syncs[1]),
        .\u_sync_core.stage1 (m_syncs[2]), .\u_sync_core.stage2 (m_syncs[3]),
        .\u_sync_half.stage1 (m_syncs[4]), .\u_sync_half.stage2 (m_syncs[5]),
        .\u_sync_quarter.stage1 (m_syncs[6]), .\u_sync_quarter.stage2 (m_syncs[7]),
        .\u_gate_wr1.u_icg.enable_latch (m_write_latch)
    );

    // SLICE WRITE REGISTERS
    // As te_assembler has them (write5 and publish5, then write_enable and
    // write_publish), reset by rst_any on the slice clock and free otherwise.
    logic       o_write_enable = 1'b0;
    logic       m_write_enable = 1'b0;
    logic [1:0] o_write_publish = 2'd0;
    logic [1:0] m_write_publish = 2'd0;

    logic       o_write5 = 1'b0;
    logic       m_write5 = 1'b0;
    logic [1:0] o_publish5 = 2'd0;
    logic [1:0] m_publish5 = 2'd0;

    always @(posedge o_clk_slice[1]) begin
        o_write5        <= o_rst_any ? 1'b0 : write_enable_next;
        o_publish5      <= o_rst_any ? 2'd0 : write_publish_next;
        o_write_enable  <= o_rst_any ? 1'b0 : o_write5;
        o_write_publish <= o_rst_any ? 2'd0 : o_publish5;
    end

    always @(posedge m_clk_slice[1]) begin
        m_write5        <= m_rst_any ? 1'b0 : write_enable_next;
        m_publish5      <= m_rst_any ? 2'd0 : write_publish_next;
        m_write_enable  <= m_rst_any ? 1'b0 : m_write5;
        m_write_publish <= m_rst_any ? 2'd0 : m_publish5;
    end

    // FIFO 1
    logic [8:0]  o_publish_count, m_publish_count, o_read_count, m_read_count;
    logic        o_publish_pending, m_publish_pending, o_read_empty, m_read_empty;
    logic        o_read_valid, m_read_valid, o_read_request, m_read_request;
    logic [127:0] o_read_data, m_read_data;
    logic [3:0]  o_wclk, m_wclk, o_wen, m_wen, o_wen_fall, m_wen_fall;
    logic [8:0]  o_publish_seen, m_publish_seen, o_head, m_head;
    logic        o_deliver, m_deliver, o_deliver_upper, m_deliver_upper;
    logic [6:0]  o_waddr [4], m_waddr [4];
    logic [63:0] o_wdata [4], m_wdata [4], o_wmask [4], m_wmask [4];

    fifo_cut fifo_o (
        .clk_write (o_clk_fifo_wr[1]), .clk_read (o_clk_fifo_rd[1]), .scan_en (1'b0), .rst_any (o_rst_any),
        .write_enable (o_write_enable), .write_slot, .write_data, .write_mask, .write_publish (o_write_publish),
        .publish_count (o_publish_count), .publish_pending (o_publish_pending),
        .read_pop, .read_empty (o_read_empty), .read_valid (o_read_valid), .read_data (o_read_data),
        .read_count (o_read_count), .read_request (o_read_request),
        .\u_mem0.u_macro_wclk (o_wclk[0]), .\u_mem0.u_macro_wen_in (o_wen[0]), .\u_mem0.u_macro_waddr_in (o_waddr[0]),
        .\u_mem0.u_macro_wdata_in (o_wdata[0]), .\u_mem0.u_macro_wmask_in (o_wmask[0]), .\u_mem0.u_macro_rdata_out (macro_data),
        .\u_mem1.u_macro_wclk (o_wclk[1]), .\u_mem1.u_macro_wen_in (o_wen[1]), .\u_mem1.u_macro_waddr_in (o_waddr[1]),
        .\u_mem1.u_macro_wdata_in (o_wdata[1]), .\u_mem1.u_macro_wmask_in (o_wmask[1]), .\u_mem1.u_macro_rdata_out (macro_data),
        .\u_mem2.u_macro_wclk (o_wclk[2]), .\u_mem2.u_macro_wen_in (o_wen[2]), .\u_mem2.u_macro_waddr_in (o_waddr[2]),
        .\u_mem2.u_macro_wdata_in (o_wdata[2]), .\u_mem2.u_macro_wmask_in (o_wmask[2]), .\u_mem2.u_macro_rdata_out (macro_data),
        .\u_mem3.u_macro_wclk (o_wclk[3]), .\u_mem3.u_macro_wen_in (o_wen[3]), .\u_mem3.u_macro_waddr_in (o_waddr[3]),
        .\u_mem3.u_macro_wdata_in (o_wdata[3]), .\u_mem3.u_macro_wmask_in (o_wmask[3]), .\u_mem3.u_macro_rdata_out (macro_data),
        .\u_mem0.write_enable_fall (o_wen_fall[0]), .\u_mem1.write_enable_fall (o_wen_fall[1]),
        .\u_mem2.write_enable_fall (o_wen_fall[2]), .\u_mem3.write_enable_fall (o_wen_fall[3]),
        .publish_seen (o_publish_seen), .head (o_head), .deliver (o_deliver), .deliver_upper (o_deliver_upper)
    );

    fifo_cut fifo_m (
        .clk_write (m_clk_fifo_wr[1]), .clk_read (m_clk_fifo_rd[1]), .scan_en (1'b0), .rst_any (m_rst_any),
        .write_enable (m_write_enable), .write_slot, .write_data, .write_mask, .write_publish (m_write_publish),
        .publish_count (m_publish_count), .publish_pending (m_publish_pending),
        .read_pop, .read_empty (m_read_empty), .read_valid (m_read_valid), .read_data (m_read_data),
        .read_count (m_read_count), .read_request (m_read_request),
        .\u_mem0.u_macro_wclk (m_wclk[0]), .\u_mem0.u_macro_wen_in (m_wen[0]), .\u_mem0.u_macro_waddr_in (m_waddr[0]),
        .\u_mem0.u_macro_wdata_in (m_wdata[0]), .\u_mem0.u_macro_wmask_in (m_wmask[0]), .\u_mem0.u_macro_rdata_out (macro_data),
        .\u_mem1.u_macro_wclk (m_wclk[1]), .\u_mem1.u_macro_wen_in (m_wen[1]), .\u_mem1.u_macro_waddr_in (m_waddr[1]),
        .\u_mem1.u_macro_wdata_in (m_wdata[1]), .\u_mem1.u_macro_wmask_in (m_wmask[1]), .\u_mem1.u_macro_rdata_out (macro_data),
        .\u_mem2.u_macro_wclk (m_wclk[2]), .\u_mem2.u_macro_wen_in (m_wen[2]), .\u_mem2.u_macro_waddr_in (m_waddr[2]),
        .\u_mem2.u_macro_wdata_in (m_wdata[2]), .\u_mem2.u_macro_wmask_in (m_wmask[2]), .\u_mem2.u_macro_rdata_out (macro_data),
        .\u_mem3.u_macro_wclk (m_wclk[3]), .\u_mem3.u_macro_wen_in (m_wen[3]), .\u_mem3.u_macro_waddr_in (m_waddr[3]),
        .\u_mem3.u_macro_wdata_in (m_wdata[3]), .\u_mem3.u_macro_wmask_in (m_wmask[3]), .\u_mem3.u_macro_rdata_out (macro_data),
        .\u_mem0.write_enable_fall (m_wen_fall[0]), .\u_mem1.write_enable_fall (m_wen_fall[1]),
        .\u_mem2.write_enable_fall (m_wen_fall[2]), .\u_mem3.write_enable_fall (m_wen_fall[3]),
        .publish_seen (m_publish_seen), .head (m_head), .deliver (m_deliver), .deliver_upper (m_deliver_upper)
    );

    // GATE OF FIFO 1 WRITE CLOCK
    // While clk_core is high the gated clock follows the enable seen before
    // the rising edge.
    logic o_open_before = 1'b0;
    logic m_open_before = 1'b0;

    always @(posedge clk_core) begin
        o_open_before <= o_wr_enable[1] | o_rst_any;
        m_open_before <= m_wr_enable[1] | m_rst_any;
    end

    // WRITE EVENTS
    logic [3:0] o_wclk_past = 4'd0;
    logic [3:0] m_wclk_past = 4'd0;

    always @($global_clock) begin
        o_wclk_past <= o_wclk;
        m_wclk_past <= m_wclk;
    end

    logic [3:0] o_write, m_write;

    assign o_write = o_wclk & ~o_wclk_past & o_wen;
    assign m_write = m_wclk & ~m_wclk_past & m_wen;

    always @(*) begin
        assert (o_write == m_write);
        for (int k = 0; k < 4; k++) begin
            if (o_write[k]) begin
                assert (o_waddr[k] == m_waddr[k]);
                assert (o_wdata[k] == m_wdata[k]);
                assert (o_wmask[k] == m_wmask[k]);
            end
        end
        assert (o_publish_count == m_publish_count);
        assert (o_publish_pending == m_publish_pending);
        assert (o_read_empty == m_read_empty);
        assert (o_read_valid == m_read_valid);
        assert (o_read_count == m_read_count);
        assert (o_read_request == m_read_request);
        assert (o_read_data == m_read_data);

`ifndef BARE
        // invariants for the induction
        assert (o_rst_any == m_rst_any);
        assert (o_divider == m_divider);
        assert (o_syncs == m_syncs);
        assert (o_slice_enable == m_slice_enable);
        assert (o_rd_enable == m_rd_enable);
        assert ({o_wr_enable[3:2], o_wr_enable[0]} == {m_wr_enable[3:2], m_wr_enable[0]});
        assert (o_clk_slice == m_clk_slice);
        assert (o_clk_fifo_rd == m_clk_fifo_rd);
        assert (o_write_enable == m_write_enable);
        assert (o_write_publish == m_write_publish);
        assert (o_wen_fall == m_wen_fall);
        assert ({o_clk_fifo_wr[3:2], o_clk_fifo_wr[0]} == {m_clk_fifo_wr[3:2], m_clk_fifo_wr[0]});
        if (clk_core) begin
            assert (o_clk_fifo_wr[1] == o_open_before);
            assert (m_clk_fifo_wr[1] == m_open_before);
        end else begin
            assert (!o_clk_fifo_wr[1] && !m_clk_fifo_wr[1]);
            assert (o_write_latch == (o_wr_enable[1] | o_rst_any));
            assert (m_write_latch == (m_wr_enable[1] | m_rst_any));
        end
        if (o_open_before != m_open_before) begin
            assert (!o_write_enable && o_write_publish == 2'd0);
            assert (o_wen_fall == 4'd0);
        end
        for (int k = 0; k < 4; k++) begin
            if (o_wen_fall[k]) begin
                assert (o_waddr[k] == m_waddr[k]);
                assert (o_wdata[k] == m_wdata[k]);
                assert (o_wmask[k] == m_wmask[k]);
            end
        end
        assert (o_publish_seen == m_publish_seen);
        assert (o_head == m_head);
        assert (o_deliver == m_deliver);
        assert (o_deliver_upper == m_deliver_upper);
        assert (o_write5 == m_write5);
        assert (o_publish5 == m_publish5);
        assert (!m_wr_enable[1] || o_wr_enable[1]);
        if (o_wr_enable[1] != m_wr_enable[1]) begin
            assert (o_open_before && m_open_before);
            assert (!o_write_enable && o_write_publish == 2'd0);
            assert (!o_write5 && o_publish5 == 2'd0);
            if (!clk_core) begin
                assert (o_wen_fall == 4'd0);
            end
        end
`endif
    end

endmodule
