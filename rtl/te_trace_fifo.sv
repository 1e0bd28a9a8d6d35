// Record FIFO of one core on four two-clock macros, written on clk_core and read on clk_half.
module te_trace_fifo #(
    parameter  int ASM_BYTES   = 16,
    localparam int RECORD_BITS = 8 * ASM_BYTES
) (
    input  logic                   clk_write,     // gated clk_core
    input  logic                   clk_read,      // gated clk_half
    input  logic                   scan_en,
    input  logic                   rst_any,

    // Write side, from the assembler
    input  logic                   write_enable,
    input  logic [7:0]             write_slot,
    input  logic [RECORD_BITS-1:0] write_data,
    input  logic [ASM_BYTES-1:0]   write_mask,
    input  logic [1:0]             write_publish,
    output logic [8:0]             publish_count,
    output logic                   publish_pending,

    // Read side
    input  logic                   read_pop,
    output logic                   read_empty,
    output logic                   read_valid,
    output logic [RECORD_BITS-1:0] read_data,
    output logic [8:0]             read_count,
    output logic                   read_request
);

    // At 20 bytes each macro holds five bytes of records 0 to 127. At 12 and
    // 16 bytes u_mem0 and u_mem1 hold bytes 0 to 7 and 8 up of records 0 to
    // 127, and u_mem2 and u_mem3 the same bytes of records 128 to 255.
    localparam bit WIDE       = ASM_BYTES == 20;
    localparam int LOW_BYTES  = WIDE ? 5 : 8;
    localparam int HIGH_BYTES = WIDE ? 5 : ASM_BYTES - 8;
    localparam int FIRST1     = WIDE ? 5 : 8;
    localparam int FIRST2     = WIDE ? 10 : 0;
    localparam int FIRST3     = WIDE ? 15 : 8;

    // ------------------------------------------------------------------
    // WRITE SIDE
    // ------------------------------------------------------------------
    logic       upper_write;
    logic [3:0] macro_write;

    always_ff @(posedge clk_write) begin
        if (rst_any) begin
            publish_count <= 9'd0;
        end else begin
            publish_count <= publish_count + 9'(write_publish);
        end
    end

    assign upper_write    = ~WIDE & write_slot[7];
    assign macro_write[0] = write_enable & ~upper_write & (|write_mask[0 +: LOW_BYTES]);
    assign macro_write[1] = write_enable & ~upper_write & (|write_mask[FIRST1 +: HIGH_BYTES]);
    assign macro_write[2] = write_enable & (WIDE | upper_write) & (|write_mask[FIRST2 +: LOW_BYTES]);
    assign macro_write[3] = write_enable & (WIDE | upper_write) & (|write_mask[FIRST3 +: HIGH_BYTES]);

    // ------------------------------------------------------------------
    // READ SIDE
    // ------------------------------------------------------------------
    // A pop in clk_half cycle R reaches the macro pins on the falling edge
    // in R and the macro on the edge that ends R, and rd_valid and the
    // record are registered for cycle R + 2. rd_pop comes from a register
    // in the funnel, so it has half a clk_half period to the falling edge.
    logic [8:0] publish_seen;
    logic [8:0] head;
    logic       deliver;
    logic       deliver_upper;
    logic       upper_read;
    logic [3:0] macro_read;

    logic [8*LOW_BYTES-1:0]  data0;
    logic [8*HIGH_BYTES-1:0] data1;
    logic [8*LOW_BYTES-1:0]  data2;
    logic [8*HIGH_BYTES-1:0] data3;

    always_ff @(posedge clk_read) begin
        if (rst_any) begin
            publish_seen <= 9'd0;
            head         <= 9'd0;
            deliver      <= 1'b0;
            read_valid   <= 1'b0;
            read_count   <= 9'd0;
        end else begin
            publish_seen <= publish_count;
            head         <= head + 9'(read_pop);
            deliver      <= read_pop;
            read_valid   <= deliver;
            read_count   <= read_count + 9'(deliver);
        end
    end

    // The half stays with the last read, so the record register keeps
    // the same record while the macros hold their outputs.
    always_ff @(posedge clk_read) begin
        if (read_pop) begin
            deliver_upper <= head[7];
        end
    end

    assign upper_read    = ~WIDE & head[7];
    assign macro_read[0] = read_pop & ~upper_read;
    assign macro_read[1] = read_pop & ~upper_read;
    assign macro_read[2] = read_pop & (WIDE | upper_read);
    assign macro_read[3] = read_pop & (WIDE | upper_read);

    always_ff @(posedge clk_read) begin
        if (WIDE) begin
            read_data <= RECORD_BITS'({data3, data2, data1, data0});
        end else if (deliver_upper) begin
            read_data <= RECORD_BITS'({data3, data2});
        end else begin
            read_data <= RECORD_BITS'({data1, data0});
        end
    end

    assign read_empty      = publish_seen == head;
    assign publish_pending = publish_count != publish_seen;
    assign read_request    = publish_pending | ~read_empty | deliver;

    // ------------------------------------------------------------------
    // MACROS
    // ------------------------------------------------------------------
    te_sram_2clk #(
        .BYTES (LOW_BYTES)
    ) u_mem0 (
        .write_clk     (clk_write),
        .read_clk      (clk_read),
        .test_enable   (scan_en),
        .write_enable  (macro_write[0]),
        .write_address (write_slot[6:0]),
        .write_data    (write_data[0 +: 8*LOW_BYTES]),
        .write_mask    (write_mask[0 +: LOW_BYTES]),
        .read_enable   (macro_read[0]),
        .read_address  (head[6:0]),
        .read_data     (data0)
    );

    te_sram_2clk #(
        .BYTES (HIGH_BYTES)
    ) u_mem1 (
        .write_clk     (clk_write),
        .read_clk      (clk_read),
        .test_enable   (scan_en),
        .write_enable  (macro_write[1]),
        .write_address (write_slot[6:0]),
        .write_data    (write_data[8*FIRST1 +: 8*HIGH_BYTES]),
        .write_mask    (write_mask[FIRST1 +: HIGH_BYTES]),
        .read_enable   (macro_read[1]),
        .read_address  (head[6:0]),
        .read_data     (data1)
    );

    te_sram_2clk #(
        .BYTES (LOW_BYTES)
    ) u_mem2 (
        .write_clk     (clk_write),
        .read_clk      (clk_read),
        .test_enable   (scan_en),
        .write_enable  (macro_write[2]),
        .write_address (write_slot[6:0]),
        .write_data    (write_data[8*FIRST2 +: 8*LOW_BYTES]),
        .write_mask    (write_mask[FIRST2 +: LOW_BYTES]),
        .read_enable   (macro_read[2]),
        .read_address  (head[6:0]),
        .read_data     (data2)
    );

    te_sram_2clk #(
        .BYTES (HIGH_BYTES)
    ) u_mem3 (
        .write_clk     (clk_write),
        .read_clk      (clk_read),
        .test_enable   (scan_en),
        .write_enable  (macro_write[3]),
        .write_address (write_slot[6:0]),
        .write_data    (write_data[8*FIRST3 +: 8*HIGH_BYTES]),
        .write_mask    (write_mask[FIRST3 +: HIGH_BYTES]),
        .read_enable   (macro_read[3]),
        .read_address  (head[6:0]),
        .read_data     (data3)
    );

endmodule
