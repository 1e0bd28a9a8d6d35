// One two-clock register file macro with its clock gates and falling-edge input registers.
module te_sram_2clk #(
    parameter int BYTES = 8
) (
    input  logic               write_clk,
    input  logic               read_clk,
    input  logic               test_enable,

    input  logic               write_enable,
    input  logic [6:0]         write_address,
    input  logic [8*BYTES-1:0] write_data,
    input  logic [BYTES-1:0]   write_mask,

    input  logic               read_enable,
    input  logic [6:0]         read_address,
    output logic [8*BYTES-1:0] read_data
);

    logic               write_enable_fall;
    logic [6:0]         write_address_fall;
    logic [8*BYTES-1:0] write_data_fall;
    logic [BYTES-1:0]   write_mask_fall;
    logic               read_enable_fall;
    logic [6:0]         read_address_fall;
    logic               macro_write_clk;
    logic               macro_read_clk;
    logic [63:0]        macro_write_data;
    logic [63:0]        macro_write_mask;
    logic [63:0]        macro_read_data;

    // INPUT REGISTERS
    // Falling-edge registers give the macro pins half a period of hold,
    // against the 50 ps that the macro asks, without hold buffers.
    always_ff @(negedge write_clk) begin
        write_enable_fall  <= write_enable;
        write_address_fall <= write_address;
        write_data_fall    <= write_data;
        write_mask_fall    <= write_mask;
    end

    always_ff @(negedge read_clk) begin
        read_enable_fall  <= read_enable;
        read_address_fall <= read_address;
    end

    // CLOCK GATES
    te_clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable_fall),
        .test_enable (test_enable),
        .gated_clk   (macro_write_clk)
    );

    te_clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable_fall),
        .test_enable (test_enable),
        .gated_clk   (macro_read_clk)
    );

    // MACRO
    always_comb begin
        macro_write_data = '0;
        macro_write_mask = '0;
        macro_write_data[8*BYTES-1:0] = write_data_fall;
        for (int b = 0; b < BYTES; b++) begin
            macro_write_mask[8*b +: 8] = {8{write_mask_fall[b]}};
        end
    end

    fakeregfile_128x64 u_macro (
        .wclk      (macro_write_clk),
        .wen_in    (write_enable_fall),
        .waddr_in  (write_address_fall),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask),
        .rclk      (macro_read_clk),
        .ren_in    (read_enable_fall),
        .raddr_in  (read_address_fall),
        .rdata_out (macro_read_data)
    );

    assign read_data = macro_read_data[8*BYTES-1:0];

endmodule
