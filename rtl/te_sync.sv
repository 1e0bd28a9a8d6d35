// Two-flop reset synchronizer with synchronous assertion and release.
module te_sync (
    input  logic clk,
    input  logic reset_in,   // active low, asynchronous pin
    output logic reset_out   // active high, synchronous to clk
);

    logic stage1;
    logic stage2;

    // Both edges of the reset pass through the two stages, so every flop that
    // takes reset_out can be a scan flop with a synchronous reset.
    always_ff @(posedge clk) begin
        stage1 <= !reset_in;
        stage2 <= stage1;
    end

    assign reset_out = stage2;

endmodule
