// Slice stages 1 to 5 with the released assembler and the mutated one side by side.
module miter (
    input  logic        clk,
    input  logic        rst_core,
    input  logic        rst_any,
    input  logic        trace_en,
    input  logic [15:0] sync_period,
    input  logic        rt_valid,
    input  logic [1:0]  rt_br_valid,
    input  logic [1:0]  rt_br_taken,
    input  logic [1:0]  rt_br_indirect,
    input  logic        rt_excp,
    input  logic [47:0] rt_target,
    input  logic [47:0] rt_pc,
    input  logic [15:0] rt_ctx,
    input  logic        ts_valid,
    input  logic [7:0]  close_cycles,
    input  logic        trigger_toggle,
    input  logic        flush_toggle,
    input  logic        lost_clear_toggle,
    input  logic [31:0] lost_subtrahend,
    input  logic [63:0] timestamp,
    input  logic [8:0]  read_count
);

    // UPSTREAM STAGES
    // One copy feeds both assemblers. Its only inputs from the assembler
    // are group_admitted, loss_pending and merge_allowed, which are
    // asserted equal below, so up to the first difference this is the
    // same as two whole slices.
    logic        enabled;
    logic        group_valid;
    logic [1:0]  atom_count;
    logic [1:0]  atom_bits;
    logic        address_event;
    logic        exception;
    logic [47:0] target;
    logic [47:0] pc;
    logic [15:0] ctx;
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

    logic         group_admitted [2];
    logic         loss_pending [2];
    logic         merge_allowed [2];
    logic         write_enable [2];
    logic [7:0]   write_slot [2];
    logic [127:0] write_data [2];
    logic [15:0]  write_mask [2];
    logic [1:0]   write_publish [2];
    logic [31:0]  lost_count [2];
    logic         active [2];
    logic         write_request [2];
    logic         toggle_pending [2];

    te_capture u_capture (
        .clk(clk), .rst_any(rst_any), .trace_en(trace_en),
        .rt_valid(rt_valid), .rt_br_valid(rt_br_valid), .rt_br_taken(rt_br_taken),
        .rt_br_indirect(rt_br_indirect), .rt_excp(rt_excp), .rt_target(rt_target),
        .rt_pc(rt_pc), .rt_ctx(rt_ctx),
        .enabled(enabled), .group_valid(group_valid), .atom_count(atom_count),
        .atom_bits(atom_bits), .address_event(address_event), .exception(exception),
        .target(target), .pc(pc), .ctx(ctx)
    );

    te_atom_packer u_atoms (
        .clk(clk), .rst_any(rst_any), .group_admitted(group_admitted[0]),
        .atom_count(atom_count), .atom_bits(atom_bits), .address_event(address_event),
        .merge_allowed(merge_allowed[0]), .held_present(held_present),
        .held_emit_q(held_emit_q), .held_byte_q(held_byte_q),
        .atom_emit_q(atom_emit_q), .atom_byte_q(atom_byte_q)
    );

    te_addr_compressor u_addr (
        .clk(clk), .rst_any(rst_any), .enabled(enabled), .sync_period(sync_period),
        .loss_pending(loss_pending[0]), .group_admitted(group_admitted[0]),
        .address_event(address_event), .exception(exception), .target(target), .pc(pc), .ctx(ctx),
        .sync_wanted(sync_wanted), .timestamp_due(timestamp_due), .address_length(address_length),
        .field_emit_q(field_emit_q), .field_is_timestamp_q(field_is_timestamp_q),
        .sync_field_q(sync_field_q), .address_emit_q(address_emit_q),
        .address_length_q(address_length_q), .address_header_q(address_header_q),
        .target_q(target_q)
    );

    te_assembler #(.ASM_BYTES(16), .CORE_ID(1)) u_released (
        .clk(clk), .rst_core(rst_core), .rst_any(rst_any), .ts_valid(ts_valid),
        .close_cycles(close_cycles), .trigger_toggle(trigger_toggle), .flush_toggle(flush_toggle),
        .lost_clear_toggle(lost_clear_toggle), .lost_subtrahend(lost_subtrahend), .timestamp(timestamp),
        .enabled(enabled), .group_valid(group_valid), .group_has_atoms(atom_count != 2'd0),
        .address_event(address_event), .held_present(held_present), .sync_wanted(sync_wanted),
        .timestamp_due(timestamp_due), .address_length(address_length),
        .group_admitted(group_admitted[0]), .loss_pending(loss_pending[0]), .merge_allowed(merge_allowed[0]),
        .held_emit_q(held_emit_q), .held_byte_q(held_byte_q), .atom_emit_q(atom_emit_q),
        .atom_byte_q(atom_byte_q), .field_emit_q(field_emit_q), .field_is_timestamp_q(field_is_timestamp_q),
        .sync_field_q(sync_field_q), .address_emit_q(address_emit_q), .address_length_q(address_length_q),
        .address_header_q(address_header_q), .target_q(target_q), .read_count(read_count),
        .write_enable(write_enable[0]), .write_slot(write_slot[0]), .write_data(write_data[0]),
        .write_mask(write_mask[0]), .write_publish(write_publish[0]), .lost_count(lost_count[0]),
        .active(active[0]), .write_request(write_request[0]), .toggle_pending(toggle_pending[0])
    );

    `MUTANT #(.ASM_BYTES(16), .CORE_ID(1)) u_mutant (
        .clk(clk), .rst_core(rst_core), .rst_any(rst_any), .ts_valid(ts_valid),
        .close_cycles(close_cycles), .trigger_toggle(trigger_toggle), .flush_toggle(flush_toggle),
        .lost_clear_toggle(lost_clear_toggle), .lost_subtrahend(lost_subtrahend), .timestamp(timestamp),
        .enabled(enabled), .group_valid(group_valid), .group_has_atoms(atom_count != 2'd0),
        .address_event(address_event), .held_present(held_present), .sync_wanted(sync_wanted),
        .timestamp_due(timestamp_due), .address_length(address_length),
        .group_admitted(group_admitted[1]), .loss_pending(loss_pending[1]), .merge_allowed(merge_allowed[1]),
        .held_emit_q(held_emit_q), .held_byte_q(held_byte_q), .atom_emit_q(atom_emit_q),
        .atom_byte_q(atom_byte_q), .field_emit_q(field_emit_q), .field_is_timestamp_q(field_is_timestamp_q),
        .sync_field_q(sync_field_q), .address_emit_q(address_emit_q), .address_length_q(address_length_q),
        .address_header_q(address_header_q), .target_q(target_q), .read_count(read_count),
        .write_enable(write_enable[1]), .write_slot(write_slot[1]), .write_data(write_data[1]),
        .write_mask(write_mask[1]), .write_publish(write_publish[1]), .lost_count(lost_count[1]),
        .active(active[1]), .write_request(write_request[1]), .toggle_pending(toggle_pending[1])
    );

    // PROPERTY
    // Every assembler output agrees, and so does every record byte that
    // the macros take: a lane of write_data counts only when write_enable
    // and its write_mask bit are high.
    logic [15:0] lane_differs;

    always_comb begin
        for (int lane = 0; lane < 16; lane++)
            lane_differs[lane] = write_enable[0] & write_mask[0][lane]
                               & (write_data[0][8*lane +: 8] != write_data[1][8*lane +: 8]);
    end

    always_comb begin
        if (rst_core) assume (rst_any);
        assert (group_admitted[0] == group_admitted[1]);
        assert (loss_pending[0] == loss_pending[1]);
        assert (merge_allowed[0] == merge_allowed[1]);
        assert (write_enable[0] == write_enable[1]);
        assert (write_slot[0] == write_slot[1]);
        assert (write_mask[0] == write_mask[1]);
        assert (write_publish[0] == write_publish[1]);
        assert (lost_count[0] == lost_count[1]);
        assert (active[0] == active[1]);
        assert (write_request[0] == write_request[1]);
        assert (toggle_pending[0] == toggle_pending[1]);
        assert (lane_differs == 16'd0);
    end

endmodule
