// One slice from its retire bus to the record writes, for the proofs of the skid bound.
module admission_top (
    input  logic        clk,
    input  logic        rst_core,
    input  logic        rst_other,       // clk_half or clk_quarter reset
    input  logic        rt_valid,
    input  logic [1:0]  rt_br_valid,
    input  logic [1:0]  rt_br_taken,
    input  logic [1:0]  rt_br_indirect,
    input  logic        rt_excp,
    input  logic [47:0] rt_target,
    input  logic [47:0] rt_pc,
    input  logic [15:0] rt_ctx,
    input  logic        trace_en,
    input  logic [15:0] sync_period,
    input  logic [7:0]  close_cycles,
    input  logic        trigger_toggle,
    input  logic        flush_toggle,
    input  logic        lost_clear_toggle,
    input  logic [31:0] lost_subtrahend,
    input  logic [63:0] timestamp,
    input  logic        ts_valid,
    input  logic        read_step,
    output logic        write_enable,
    output logic [7:0]  write_slot,
    output logic [1:0]  write_publish
);

    logic        rst_any;
    logic        enabled;
    logic        group_valid;
    logic [1:0]  atom_count;
    logic [1:0]  atom_bits;
    logic        address_event;
    logic        exception;
    logic [47:0] target;
    logic [47:0] pc;
    logic [15:0] ctx;
    logic        group_admitted;
    logic        loss_pending;
    logic        merge_allowed;
    logic        held_present;
    logic        sync_wanted;
    logic        timestamp_due;
    logic [2:0]  address_length;
    logic        held_emit_q;
    logic [7:0]  held_byte_q;
    logic        atom_emit_q;
    logic [7:0]  atom_byte_q;
    logic        field_emit_q;
    logic        field_is_timestamp_q;
    logic [63:0] sync_field_q;
    logic        address_emit_q;
    logic [2:0]  address_length_q;
    logic [7:0]  address_header_q;
    logic [47:0] target_q;
    logic [127:0] write_data;
    logic [15:0] write_mask;
    logic [31:0] lost_count;
    logic        active;
    logic        write_request;
    logic        toggle_pending;

    assign rst_any = rst_core | rst_other;

    // The register block clamps both values.
    always_comb begin
        assume (sync_period >= 16'd16);
        assume (close_cycles != 8'd0);
    end

    te_capture u_capture (
        .clk (clk), .rst_any (rst_any), .trace_en (trace_en),
        .rt_valid (rt_valid), .rt_br_valid (rt_br_valid), .rt_br_taken (rt_br_taken),
        .rt_br_indirect (rt_br_indirect), .rt_excp (rt_excp), .rt_target (rt_target),
        .rt_pc (rt_pc), .rt_ctx (rt_ctx),
        .enabled (enabled), .group_valid (group_valid), .atom_count (atom_count),
        .atom_bits (atom_bits), .address_event (address_event), .exception (exception),
        .target (target), .pc (pc), .ctx (ctx)
    );

    te_atom_packer u_atoms (
        .clk (clk), .rst_any (rst_any), .group_admitted (group_admitted),
        .atom_count (atom_count), .atom_bits (atom_bits), .address_event (address_event),
        .merge_allowed (merge_allowed), .held_present (held_present),
        .held_emit_q (held_emit_q), .held_byte_q (held_byte_q),
        .atom_emit_q (atom_emit_q), .atom_byte_q (atom_byte_q)
    );

    te_addr_compressor u_addr (
        .clk (clk), .rst_any (rst_any), .enabled (enabled), .sync_period (sync_period),
        .loss_pending (loss_pending), .group_admitted (group_admitted),
        .address_event (address_event), .exception (exception), .target (target),
        .pc (pc), .ctx (ctx), .sync_wanted (sync_wanted), .timestamp_due (timestamp_due),
        .address_length (address_length), .field_emit_q (field_emit_q),
        .field_is_timestamp_q (field_is_timestamp_q), .sync_field_q (sync_field_q),
        .address_emit_q (address_emit_q), .address_length_q (address_length_q),
        .address_header_q (address_header_q), .target_q (target_q)
    );

    te_assembler #(.ASM_BYTES (16), .CORE_ID (0)) u_asm (
        .clk (clk), .rst_core (rst_core), .rst_any (rst_any), .ts_valid (ts_valid),
        .close_cycles (close_cycles), .trigger_toggle (trigger_toggle),
        .flush_toggle (flush_toggle), .lost_clear_toggle (lost_clear_toggle),
        .lost_subtrahend (lost_subtrahend), .timestamp (timestamp), .enabled (enabled),
        .group_valid (group_valid), .group_has_atoms (atom_count != 2'd0),
        .address_event (address_event), .held_present (held_present),
        .sync_wanted (sync_wanted), .timestamp_due (timestamp_due),
        .address_length (address_length), .group_admitted (group_admitted),
        .loss_pending (loss_pending), .merge_allowed (merge_allowed),
        .held_emit_q (held_emit_q), .held_byte_q (held_byte_q), .atom_emit_q (atom_emit_q),
        .atom_byte_q (atom_byte_q), .field_emit_q (field_emit_q),
        .field_is_timestamp_q (field_is_timestamp_q), .sync_field_q (sync_field_q),
        .address_emit_q (address_emit_q), .address_length_q (address_length_q),
        .address_header_q (address_header_q), .target_q (target_q),
        .read_step (read_step), .write_enable (write_enable), .write_slot (write_slot),
        .write_data (write_data), .write_mask (write_mask), .write_publish (write_publish),
        .lost_count (lost_count), .active (active), .write_request (write_request),
        .toggle_pending (toggle_pending)
    );

endmodule
