`timescale 1ns/1ps

module te_fifo_write_monitor #(
    parameter  int ASM_BYTES   = 16,
    localparam int RECORD_BITS = 8 * ASM_BYTES
) (
    input  logic                   clk_slice,
    input  logic                   clk_write,
    input  logic                   clk_read,
    input  logic                   rst_any,
    input  logic                   scan_en,
    input  int                     core,
    input  logic                   stage5_write,   // record register loads at the next slice edge
    input  logic [4:0]             stage5_skid,    // skid bytes at the front of that load
    input  logic                   write_enable,
    input  logic [7:0]             write_slot,
    input  logic [RECORD_BITS-1:0] write_data,
    input  logic [ASM_BYTES-1:0]   write_mask,
    input  logic [3:0]             macro_enable,   // wen_in of the four macros
    input  logic                   read_pop,
    input  logic [7:0]             read_slot
);

    typedef struct {
        logic [7:0]             slot;
        logic [RECORD_BITS-1:0] data;
        logic [ASM_BYTES-1:0]   mask;
        int                     skid;
    } port_write_t;

    int          skid_counts [$];
    port_write_t waiting [$];
    port_write_t taken [$];

    logic [7:0] record_value [256][ASM_BYTES];
    int         record_written [256][ASM_BYTES];
    bit         record_carried [256][ASM_BYTES];

    initial begin
        for (int slot = 0; slot < 256; slot++)
            for (int b = 0; b < ASM_BYTES; b++) begin
                record_value[slot][b] = 8'h00;
                record_written[slot][b] = -1;
                record_carried[slot][b] = 1'b0;
            end
        centaurus_te_tb.fifo_monitor_bound();
    end

    function automatic void forget();
        skid_counts.delete();
        waiting.delete();
        taken.delete();
        centaurus_te_tb.fifo_writes_waiting(core, 0);
    endfunction

    // RECORD REGISTER LOADS
    // The skid count is that of the load, so the write that follows carries it.
    always @(posedge clk_slice) begin
        if (scan_en)
            forget();
        else if (stage5_write && !rst_any)
            skid_counts.push_back(int'(stage5_skid));
    end

    // PORT AND MACRO WRITES
    // A port write reaches the macros on a later clk_write edge, so port writes
    // queue in order until an edge at which a macro write enable is high.
    always @(posedge clk_write) begin
        if (scan_en) begin
            forget();
        end else begin
            if (write_enable) begin
                automatic port_write_t entry;
                entry.slot = write_slot;
                entry.data = write_data;
                entry.mask = write_mask;
                entry.skid = 0;
                if (skid_counts.size() == 0)
                    centaurus_te_tb.fail($sformatf("core %0d: FIFO port write with no record register load", core));
                else
                    entry.skid = skid_counts.pop_front();
                waiting.push_back(entry);
            end
            if (|macro_enable) begin
                if (waiting.size() == 0)
                    centaurus_te_tb.fail($sformatf("core %0d: macro write with no FIFO port write", core));
                else
                    taken.push_back(waiting.pop_front());
            end
            centaurus_te_tb.fifo_writes_waiting(core, waiting.size() + taken.size());
        end
    end

    // The bench counts cycles on clk_core with a nonblocking assignment, so the
    // write is stamped at the next falling edge, where the count names the edge.
    always @(negedge clk_write) begin
        while (taken.size() > 0) begin
            automatic port_write_t entry = taken.pop_front();
            for (int b = 0; b < ASM_BYTES; b++)
                if (entry.mask[b]) begin
                    record_value[entry.slot][b] = entry.data[8*b +: 8];
                    record_written[entry.slot][b] = centaurus_te_tb.cycle;
                    record_carried[entry.slot][b] = b >= 1 && b <= entry.skid;
                end
        end
        centaurus_te_tb.fifo_writes_waiting(core, waiting.size());
    end

    // RECORD READS
    always @(posedge clk_read) begin
        if (!scan_en && read_pop) begin
            for (int b = 0; b < ASM_BYTES; b++)
                centaurus_te_tb.fifo_byte_popped(core, record_value[read_slot][b], record_written[read_slot][b],
                                                 record_carried[read_slot][b]);
            centaurus_te_tb.fifo_record_popped(core, ASM_BYTES);
        end
    end

endmodule

bind te_slice te_fifo_write_monitor #(.ASM_BYTES(ASM_BYTES)) u_fifo_write_monitor (
    .clk_slice    (clk_slice),
    .clk_write    (clk_fifo_wr),
    .clk_read     (clk_fifo_rd),
    .rst_any      (rst_any),
    .scan_en      (scan_en),
    .core         (CORE_ID),
    .stage5_write (u_asm.write5),
    .stage5_skid  (u_asm.keep5),
    .write_enable (u_fifo.write_enable),
    .write_slot   (u_fifo.write_slot),
    .write_data   (u_fifo.write_data),
    .write_mask   (u_fifo.write_mask),
    .macro_enable ({u_fifo.u_mem3.u_macro.wen_in, u_fifo.u_mem2.u_macro.wen_in,
                    u_fifo.u_mem1.u_macro.wen_in, u_fifo.u_mem0.u_macro.wen_in}),
    .read_pop     (u_fifo.read_pop),
    .read_slot    (u_fifo.head[7:0])
);
