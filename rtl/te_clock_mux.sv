// Glitch-prone AND-OR clock mux built from kit cells, for static selects only.
module te_clock_mux (
    input  logic clk_a,   // select 0
    input  logic clk_b,   // select 1
    input  logic select,
    output logic clk_out
);

    logic select_n;

    INVx1_ASAP7_75t_L u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_L u_cell (
        .A1 (clk_a),
        .A2 (select_n),
        .B1 (clk_b),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
