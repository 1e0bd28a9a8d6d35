// Reference address, compressed address packets and sync and timestamp fields of one core.
module te_addr_compressor (
    input  logic        clk,
    input  logic        rst_any,
    input  logic        enabled,
    input  logic [15:0] sync_period,

    // Stage 2
    input  logic        loss_pending,
    input  logic        group_admitted,
    input  logic        address_event,
    input  logic        exception,
    input  logic [47:0] target,
    input  logic [47:0] pc,
    input  logic [15:0] ctx,
    output logic        sync_wanted,     // the next admitted group carries a sync
    output logic        timestamp_due,
    output logic [2:0]  address_length,

    // Stage 3
    output logic        field_emit_q,
    output logic        field_is_timestamp_q,
    output logic [63:0] sync_field_q,
    output logic        address_emit_q,
    output logic [2:0]  address_length_q,
    output logic [7:0]  address_header_q,
    output logic [47:0] target_q
);

    logic [47:0] reference;
    logic [5:0]  differs_from_pc;
    logic [5:0]  differs_from_reference;
    logic [5:0]  byte_differs;
    logic        sync_due;
    logic [15:0] sync_left;       // admitted groups until the next periodic sync
    logic        period_due;
    logic        sync_emit;
    logic        address_emit;

    // SYNC DECISION
    // A sync never shares a cycle with a timestamp, so it waits one group.
    assign sync_wanted  = (sync_due | period_due | loss_pending) & ~timestamp_due;
    assign sync_emit    = group_admitted & sync_wanted;
    assign address_emit = group_admitted & address_event;

    // COMPARE AND ENCODE
    // The target is compared with both candidates at once, and only the
    // six byte flags are selected, to keep the reference loop short. The
    // compare runs whether or not the group is admitted.
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            differs_from_pc[i]        = |(target[8*i +: 8] ^ pc[8*i +: 8]);
            differs_from_reference[i] = |(target[8*i +: 8] ^ reference[8*i +: 8]);
        end
    end

    assign byte_differs = sync_wanted ? differs_from_pc : differs_from_reference;

    always_comb begin
        address_length = 3'd1;
        for (int i = 1; i < 6; i++) begin
            if (byte_differs[i]) begin
                address_length = 3'(i + 1);
            end
        end
    end

    // REFERENCE UPDATE
    always_ff @(posedge clk) begin
        if (address_emit) begin
            reference <= target;
        end else if (sync_emit) begin
            reference <= pc;
        end
    end

    // SYNC STATE
    // A sync is due for the whole time trace is disabled, so the first
    // group after an enable carries one. A new SYNC_PERIOD takes effect
    // from the next sync.
    always_ff @(posedge clk) begin
        if (rst_any) begin
            sync_due      <= 1'b1;
            sync_left     <= 16'd0;
            period_due    <= 1'b0;
            timestamp_due <= 1'b0;
        end else begin
            sync_due      <= ~enabled | (sync_due & ~sync_emit);
            timestamp_due <= sync_emit;
            if (sync_emit) begin
                sync_left  <= sync_period - 16'd1;
                period_due <= 1'b0;
            end else if (group_admitted && !period_due) begin
                sync_left  <= sync_left - 16'd1;
                period_due <= sync_left == 16'd1;
            end
        end
    end

    // STAGE 3 REGISTERS
    always_ff @(posedge clk) begin
        if (rst_any) begin
            field_emit_q   <= 1'b0;
            address_emit_q <= 1'b0;
        end else begin
            field_emit_q   <= sync_emit | timestamp_due;
            address_emit_q <= address_emit;
        end
    end

    always_ff @(posedge clk) begin
        field_is_timestamp_q <= timestamp_due;
        sync_field_q         <= {ctx, pc};
        address_length_q     <= address_length;
        address_header_q     <= {4'h1, exception, address_length};
        target_q             <= target;
    end

endmodule
