// Retire bus input register and branch classifier of one core.
module te_capture (
    input  logic        clk,
    input  logic        rst_any,
    input  logic        trace_en,

    input  logic        rt_valid,
    input  logic [1:0]  rt_br_valid,
    input  logic [1:0]  rt_br_taken,
    input  logic [1:0]  rt_br_indirect,
    input  logic        rt_excp,
    input  logic [47:0] rt_target,
    input  logic [47:0] rt_pc,
    input  logic [15:0] rt_ctx,

    output logic        enabled,         // trace_en as sampled with the group
    output logic        group_valid,
    output logic [1:0]  atom_count,
    output logic [1:0]  atom_bits,       // oldest atom in bit 0, 1 for taken
    output logic        address_event,
    output logic        exception,
    output logic [47:0] target,
    output logic [47:0] pc,
    output logic [15:0] ctx
);

    logic [1:0] branch_valid;
    logic [1:0] branch_taken;
    logic [1:0] branch_indirect;
    logic [1:0] direct;

    // STAGE 1 REGISTERS
    always_ff @(posedge clk) begin
        if (rst_any) begin
            enabled     <= 1'b0;
            group_valid <= 1'b0;
        end else begin
            enabled     <= trace_en;
            group_valid <= rt_valid & trace_en;
        end
    end

    always_ff @(posedge clk) begin
        branch_valid    <= rt_br_valid;
        branch_taken    <= rt_br_taken;
        branch_indirect <= rt_br_indirect;
        exception       <= rt_excp;
        target          <= rt_target;
        pc              <= rt_pc;
        ctx             <= rt_ctx;
    end

    // BRANCH CLASSIFICATION
    // Slot 1 is valid only behind a valid slot 0, and an indirect branch is
    // always the last valid slot, so the atoms are a prefix of the slots.
    assign direct        = branch_valid & ~branch_indirect;
    assign atom_count    = {1'b0, direct[0]} + {1'b0, direct[1]};
    assign atom_bits     = branch_taken & direct;
    assign address_event = (|(branch_valid & branch_indirect)) | exception;

endmodule
