// Admission, packet stream, byte placement and skid buffer of one core.
module te_assembler #(
    parameter  int ASM_BYTES   = 16,
    parameter  int CORE_ID     = 0,
    localparam int RECORD_BITS = 8 * ASM_BYTES
) (
    input  logic                   clk,
    input  logic                   rst_core,
    input  logic                   rst_any,

    // Configuration and sideband
    input  logic                   ts_valid,
    input  logic [7:0]             close_cycles,
    input  logic                   trigger_toggle,
    input  logic                   flush_toggle,
    input  logic                   lost_clear_toggle,
    input  logic [63:0]            timestamp,

    // Stage 2 group and packet state
    input  logic                   enabled,
    input  logic                   group_valid,
    input  logic                   group_has_atoms,
    input  logic                   address_event,
    input  logic                   held_present,
    input  logic                   sync_wanted,
    input  logic                   timestamp_due,
    input  logic [2:0]             address_length,
    output logic                   group_admitted,
    output logic                   loss_pending,
    output logic                   merge_allowed,

    // Stage 3 packet fields
    input  logic                   held_emit_q,
    input  logic [7:0]             held_byte_q,
    input  logic                   atom_emit_q,
    input  logic [7:0]             atom_byte_q,
    input  logic                   field_emit_q,
    input  logic                   field_is_timestamp_q,
    input  logic [63:0]            sync_field_q,
    input  logic                   address_emit_q,
    input  logic [2:0]             address_length_q,
    input  logic [7:0]             address_header_q,
    input  logic [47:0]            target_q,

    // Record writes
    input  logic [8:0]             read_count,    // clk_half
    output logic                   write_enable,
    output logic [7:0]             write_slot,
    output logic [RECORD_BITS-1:0] write_data,
    output logic [ASM_BYTES-1:0]   write_mask,
    output logic [1:0]             write_publish,

    // Status and clock requests
    output logic [31:0]            lost_count,
    output logic                   active,
    output logic                   write_request,
    output logic                   toggle_pending
);

    localparam int PAYLOAD    = ASM_BYTES - 1;
    localparam int SKID_BYTES = 40 - ASM_BYTES;
    localparam int WINDOW     = PAYLOAD + SKID_BYTES;
    localparam int STREAM     = 20;
    localparam int DEPTH      = (ASM_BYTES == 20) ? 128 : 256;
    localparam int RESTART_RECORDS = DEPTH / 4;

    // Records that n bytes can start, whatever the fill they meet.
    function automatic logic [1:0] records(input logic [4:0] bytes);
        if (bytes > 5'(PAYLOAD)) begin
            return 2'd2;
        end
        return {1'b0, bytes != 5'd0};
    endfunction

    // ------------------------------------------------------------------
    // STAGE 2: REQUESTS
    // ------------------------------------------------------------------
    logic trigger_sample;
    logic trigger_seen;
    logic flush_sample;
    logic flush_seen;
    logic clear_sample;
    logic clear_seen;
    logic enabled_seen;
    logic trigger_pending;
    logic trigger_edge;
    logic flush_edge;
    logic trigger_request;
    logic clear_request;
    logic disable_request;

    // Toggles from te_regs are sampled once on clk_core before any decode.
    // The copies run without reset, so a domain reset that clears a toggle
    // in te_regs is never taken for a request.
    always_ff @(posedge clk) begin
        trigger_sample <= trigger_toggle;
        trigger_seen   <= trigger_sample;
        flush_sample   <= flush_toggle;
        flush_seen     <= flush_sample;
        clear_sample   <= lost_clear_toggle;
        clear_seen     <= clear_sample;
    end

    assign trigger_edge    = trigger_sample != trigger_seen;
    assign flush_edge      = flush_sample != flush_seen;
    assign trigger_request = enabled & (trigger_pending | trigger_edge);
    assign clear_request   = (clear_sample != clear_seen) & ~rst_any;
    assign disable_request = enabled_seen & ~enabled;
    assign toggle_pending  = (trigger_toggle != trigger_sample) | trigger_edge
                           | (flush_toggle != flush_sample) | flush_edge
                           | (lost_clear_toggle != clear_sample) | (clear_sample != clear_seen);

    // ------------------------------------------------------------------
    // STAGE 2: ADMISSION
    // ------------------------------------------------------------------
    logic [4:0] stage3_bytes;
    logic [4:0] stage4_bytes;
    logic [4:0] skid_count;
    logic [8:0] write_alloc;
    logic [4:0] excess;           // bound on skid bytes beyond PAYLOAD - 1

    logic       trigger_only;
    logic       cycle_work;
    logic       break_record;
    logic [6:0] skid_headroom;    // SKID_BYTES + 1 less the excess and the bytes carried in
    logic [4:0] group_bytes;
    logic [5:0] group_reach;
    logic       skid_room;
    logic [1:0] skid_records;
    logic       fifo_room;
    logic       admit;
    logic       dropped;
    logic       overflow_emit;
    logic       trigger_emit;
    logic       merge_if_admitted;
    logic [4:0] packet_bytes;
    logic [2:0] address_bytes;
    logic [4:0] admitted_bytes;
    logic [4:0] dropped_bytes;
    logic [4:0] cycle_bytes;

    // A trigger alone waits while a loss is pending, so that it follows
    // the overflow and sync of the first admitted group.
    assign trigger_only = ~group_valid & trigger_request & ~loss_pending;
    assign cycle_work   = group_valid | trigger_only;
    assign break_record = group_valid & loss_pending;

    // SKID ROOM
    // A segment of n bytes leaves at most n - 1 + excess bytes in the skid,
    // whatever the fill of the open record, and the excess drains by
    // PAYLOAD bytes in every cycle. The check covers this cycle at its
    // worst case and the sync's timestamp and held atoms in the next one,
    // which go out even if that cycle's group is dropped. The break of an
    // overflow group counts one byte more, because the skid may then keep
    // the whole group for a fresh record. The bytes carried into a cycle
    // (held atoms, timestamp and one byte for a trigger) are taken off the
    // headroom a cycle ahead, so that only the group's own bytes are
    // compared here.
    always_comb begin
        group_bytes = 5'd0;
        group_reach = 6'd0;
        if (group_valid) begin
            group_bytes = (loss_pending ? 5'd2 : 5'd0) + (sync_wanted ? 5'd9 : 5'd0)
                        + 5'(group_has_atoms) + (address_event ? 5'd7 : 5'd0);
            group_reach = (loss_pending ? 6'd2 : 6'd0) + (sync_wanted ? 6'd18 : 6'd0)
                        + (group_has_atoms ? 6'd2 : 6'd0) + (address_event ? 6'd7 : 6'd0);
        end
    end

    assign skid_room = ~skid_headroom[6]
                     & (7'(group_bytes) <= skid_headroom)
                     & (7'(group_reach) <= skid_headroom + 7'(PAYLOAD))
                     & ~(break_record & (excess != 5'd0));

    // FIFO ROOM
    // Whole free records only. Every pending segment may start its own
    // records after an early close, and the open record may be closed
    // early once. The count is registered from last cycle's state, which
    // is safe with one record more: placing one segment can close the
    // partly filled open record ahead of its time.
    logic [9:0] spare_records;

    always_comb begin
        if (skid_count == 5'd0) begin
            skid_records = 2'd0;
        end else if (skid_count <= 5'(PAYLOAD)) begin
            skid_records = 2'd1;
        end else if (skid_count <= 5'(2 * PAYLOAD)) begin
            skid_records = 2'd2;
        end else begin
            skid_records = 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        spare_records <= 10'(DEPTH - 3) - 10'(9'(write_alloc - read_count)) - 10'(skid_records)
                       - 10'(records(stage4_bytes)) - 10'(records(stage3_bytes));
    end

    // This cycle and the next need three records at most, and the segment
    // now in stage 3 was not in last cycle's count. After a loss the slice
    // restarts only with a quarter of the FIFO free, because every restart
    // costs an overflow, a sync and a timestamp, which would otherwise take
    // most of the bandwidth under a sustained overload.
    assign fifo_room = ~spare_records[9]
                     & (spare_records >= 10'(records(stage3_bytes)) + (group_valid ? 10'd3 : 10'd1))
                     & (~break_record | (spare_records >= 10'(RESTART_RECORDS)));

    // DECISION
    assign admit          = cycle_work & ts_valid & ~rst_any & fifo_room & skid_room;
    assign group_admitted = admit & group_valid;
    assign dropped        = group_valid & ~admit;
    assign overflow_emit  = group_admitted & loss_pending;
    assign trigger_emit   = admit & trigger_request;
    assign merge_allowed  = ~(loss_pending | sync_wanted | timestamp_due);

    // CYCLE BYTES
    // Both outcomes are counted ahead of the decision, which only selects.
    assign merge_if_admitted = group_valid & held_present & merge_allowed;
    assign packet_bytes      = 5'({held_present & ~merge_if_admitted}) + 5'(break_record)
                             + (((group_valid & sync_wanted) | timestamp_due) ? 5'd9 : 5'd0)
                             + 5'({merge_if_admitted | (group_valid & address_event & group_has_atoms)})
                             + 5'({group_valid & address_event}) + 5'(trigger_request);
    assign address_bytes     = (group_valid & address_event) ? address_length : 3'd0;
    assign admitted_bytes    = packet_bytes + 5'(address_bytes);
    assign dropped_bytes     = 5'(held_present) + (timestamp_due ? 5'd9 : 5'd0);
    assign cycle_bytes       = admit ? admitted_bytes : dropped_bytes;

    // NEXT SKID BOUND
    // The address length comes last from the compare, so the bound is
    // worked out for every length and the length only selects.
    logic       hold_if_admitted;
    logic [3:0] carried_if_admitted;
    logic [5:0] admitted_base;
    logic [5:0] admitted_sum;
    logic [4:0] excess_if_admitted [7];
    logic [6:0] headroom_if_admitted [7];
    logic [5:0] dropped_sum;
    logic [4:0] excess_if_dropped;
    logic [6:0] headroom_if_dropped;

    assign hold_if_admitted    = group_valid & ~address_event & ~merge_if_admitted & group_has_atoms;
    assign carried_if_admitted = 4'(hold_if_admitted) + ((group_valid & sync_wanted) ? 4'd9 : 4'd0) + 4'd1;
    assign admitted_base       = 6'(excess) + 6'(packet_bytes) + 6'(break_record) - 6'(PAYLOAD);

    always_comb begin
        for (int length = 0; length < 7; length++) begin
            admitted_sum                 = admitted_base + 6'(length);
            excess_if_admitted[length]   = admitted_sum[5] ? 5'd0 : 5'(admitted_sum);
            headroom_if_admitted[length] = 7'(SKID_BYTES + 1) - 7'(excess_if_admitted[length])
                                         - 7'(carried_if_admitted);
        end
    end

    assign dropped_sum         = 6'(excess) + 6'(dropped_bytes) - 6'(PAYLOAD);
    assign excess_if_dropped   = dropped_sum[5] ? 5'd0 : 5'(dropped_sum);
    assign headroom_if_dropped = 7'(SKID_BYTES) - 7'(excess_if_dropped);

    // LOSS AND TRIGGER STATE
    logic       stage3_break;
    logic       stage3_trigger;
    logic       stage3_flush;
    logic       stage3_disable;

    always_ff @(posedge clk) begin
        if (rst_any) begin
            loss_pending    <= 1'b1;
            trigger_pending <= 1'b0;
            enabled_seen    <= 1'b0;
            excess          <= 5'd0;
            skid_headroom   <= 7'(SKID_BYTES);
            stage3_bytes    <= 5'd0;
            stage3_break    <= 1'b0;
            stage3_trigger  <= 1'b0;
            stage3_flush    <= 1'b0;
            stage3_disable  <= 1'b0;
        end else begin
            loss_pending    <= dropped | (loss_pending & ~group_admitted);
            trigger_pending <= trigger_request & ~trigger_emit;
            enabled_seen    <= enabled;
            if (admit) begin
                excess        <= excess_if_admitted[address_bytes];
                skid_headroom <= headroom_if_admitted[address_bytes];
            end else begin
                excess        <= excess_if_dropped;
                skid_headroom <= headroom_if_dropped;
            end
            stage3_bytes    <= cycle_bytes;
            stage3_break    <= overflow_emit;
            stage3_trigger  <= trigger_emit;
            stage3_flush    <= flush_edge;
            stage3_disable  <= disable_request;
        end
    end

    // LOSS COUNT
    logic lost_saturated;

    always_ff @(posedge clk) begin
        if (rst_core || clear_request) begin
            lost_count     <= 32'd0;
            lost_saturated <= 1'b0;
        end else if (dropped && !lost_saturated) begin
            lost_count     <= lost_count + 32'd1;
            lost_saturated <= lost_count == 32'hffff_fffe;
        end
    end

    // ------------------------------------------------------------------
    // STAGE 3: PACKET STREAM
    // ------------------------------------------------------------------
    // Packets are appended from the last to the first, so each step is a
    // fixed shift except the address packet.
    logic [71:0]         field_bytes;
    logic [8*STREAM-1:0] address_part;
    logic [8*STREAM-1:0] atom_part;
    logic [8*STREAM-1:0] field_part;
    logic [8*STREAM-1:0] stream;

    assign field_bytes = field_is_timestamp_q ? {timestamp, 8'h03} : {sync_field_q, 8'h04};

    always_comb begin
        address_part = '0;
        if (address_emit_q) begin
            address_part[7:0] = address_header_q;
            for (int b = 1; b <= 6; b++) begin
                if (3'(b) <= address_length_q) begin
                    address_part[8*b +: 8] = target_q[8*(b-1) +: 8];
                end
            end
            for (int b = 2; b <= 7; b++) begin
                if (stage3_trigger && 3'(b - 1) == address_length_q) begin
                    address_part[8*b +: 8] = 8'h02;
                end
            end
        end else if (stage3_trigger) begin
            address_part[7:0] = 8'h02;
        end
    end

    assign atom_part  = atom_emit_q ? {address_part[8*STREAM-9:0], atom_byte_q} : address_part;
    assign field_part = field_emit_q ? {atom_part[8*STREAM-73:0], field_bytes} : atom_part;

    // Held atoms and overflow lead the stream, and both shift it in one step.
    always_comb begin
        case ({held_emit_q, stage3_break})
            2'b11:   stream = {field_part[8*STREAM-17:0], 8'h01, held_byte_q};
            2'b10:   stream = {field_part[8*STREAM-9:0], held_byte_q};
            2'b01:   stream = {field_part[8*STREAM-9:0], 8'h01};
            default: stream = field_part;
        endcase
    end

    logic [8*STREAM-1:0] stream4;
    logic                stage4_break;
    logic                stage4_flush;
    logic                stage4_disable;

    always_ff @(posedge clk) begin
        if (rst_any) begin
            stage4_bytes   <= 5'd0;
            stage4_break   <= 1'b0;
            stage4_flush   <= 1'b0;
            stage4_disable <= 1'b0;
        end else begin
            stage4_bytes   <= stage3_bytes;
            stage4_break   <= stage3_break;
            stage4_flush   <= stage3_flush;
            stage4_disable <= stage3_disable;
        end
    end

    always_ff @(posedge clk) begin
        stream4 <= stream;
    end

    // ------------------------------------------------------------------
    // STAGE 4: LANE OFFSETS
    // ------------------------------------------------------------------
    logic [4:0]         fill;
    logic [7:0]         age_left;      // cycles the open record may stay open
    logic               close_wait;
    logic               record_flag;

    logic               skid_break;
    logic               publish_first;
    logic [4:0]         base_fill;
    logic [4:0]         lane_offset;
    logic [4:0]         new_bytes;
    logic [5:0]         lane_sum;
    logic               full;
    logic [4:0]         end_fill;
    logic [4:0]         next_skid;
    logic [4:0]         shift;
    logic               close_hold;
    logic               first_byte;
    logic               age_close;
    logic               publish_after;
    logic               this_flag;
    logic [PAYLOAD-1:0] lane_mask;
    logic [8:0]         alloc_next;
    logic [8:0]         alloc_after_next;

    // An overflow group starts a fresh record. When the skid still holds
    // bytes, they close the open record alone and the whole group goes
    // into the skid, which the admission left empty enough for it.
    assign skid_break    = stage4_break & (skid_count != 5'd0);
    assign publish_first = stage4_break & (skid_count == 5'd0) & (fill != 5'd0);
    assign base_fill     = stage4_break ? 5'd0 : fill;

    // Skid bytes only wait behind a full or closed record, so the fill is
    // zero whenever the skid holds bytes and the two offsets can be ORed.
    assign lane_offset = (stage4_break & (skid_count == 5'd0)) ? 5'd0 : (fill | skid_count);
    assign new_bytes   = skid_break ? 5'd0 : stage4_bytes;
    assign lane_sum    = 6'(lane_offset) + 6'(new_bytes);
    assign full        = lane_sum >= 6'(PAYLOAD);
    assign end_fill    = full ? 5'(PAYLOAD) : 5'(lane_sum);
    assign next_skid   = skid_break ? stage4_bytes : (full ? 5'(lane_sum - 6'(PAYLOAD)) : 5'd0);
    assign shift       = skid_break ? 5'(PAYLOAD) : lane_offset;

    // PUBLISH RULES
    // A flush or disable waits until the skid is empty, so that every byte
    // admitted before it is published.
    assign close_hold    = stage4_flush | stage4_disable | close_wait;
    assign first_byte    = (base_fill == 5'd0) & (end_fill != 5'd0);
    assign age_close     = first_byte ? (close_cycles <= 8'd1) : (age_left == 8'd1);
    assign publish_after = (end_fill != 5'd0)
                         & (full | skid_break | age_close | (close_hold & (next_skid == 5'd0)));
    assign this_flag     = (stage4_break & ~skid_break) | record_flag;

    assign alloc_next       = write_alloc + 9'd1;
    assign alloc_after_next = write_alloc + 9'd2;

    always_comb begin
        for (int x = 0; x < PAYLOAD; x++) begin
            lane_mask[x] = (5'(x) >= base_fill) & (5'(x) < end_fill);
        end
    end

    logic [8*STREAM-1:0] stream5;
    logic [4:0]          shift5;
    logic [4:0]          keep5;
    logic [PAYLOAD-1:0]  mask5;
    logic [7:0]          header5;
    logic [7:0]          slot5;
    logic                write5;
    logic [1:0]          publish5;

    always_ff @(posedge clk) begin
        if (rst_any) begin
            fill        <= 5'd0;
            skid_count  <= 5'd0;
            write_alloc <= 9'd0;
            age_left    <= 8'd0;
            close_wait  <= 1'b0;
            record_flag <= 1'b0;
            write5      <= 1'b0;
            publish5    <= 2'd0;
        end else begin
            fill        <= publish_after ? 5'd0 : end_fill;
            skid_count  <= next_skid;
            if (publish_first && publish_after) begin
                write_alloc <= alloc_after_next;
            end else if (publish_first || publish_after) begin
                write_alloc <= alloc_next;
            end
            close_wait  <= close_hold & (next_skid != 5'd0);
            record_flag <= publish_after ? skid_break : this_flag;
            write5      <= end_fill != base_fill;
            publish5    <= 2'(publish_first) + 2'(publish_after);
            if (first_byte) begin
                age_left <= close_cycles - 8'd1;
            end else if (age_left != 8'd0) begin
                age_left <= age_left - 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        stream5 <= stream4;
        shift5  <= shift;
        keep5   <= skid_count;
        mask5   <= lane_mask;
        header5 <= {2'(CORE_ID), this_flag, end_fill};
        slot5   <= publish_first ? alloc_next[7:0] : write_alloc[7:0];
    end

    // ------------------------------------------------------------------
    // STAGE 5: BYTE CROSSBAR
    // ------------------------------------------------------------------
    logic [8*SKID_BYTES-1:0] skid;
    logic [8*WINDOW-1:0]     shifted;
    logic [8*WINDOW-1:0]     window;

    assign shifted = (8*WINDOW)'(stream5) << (8 * shift5);

    always_comb begin
        window = shifted;
        for (int x = 0; x < SKID_BYTES; x++) begin
            if (5'(x) < keep5) begin
                window[8*x +: 8] = skid[8*x +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_any) begin
            write_enable  <= 1'b0;
            write_publish <= 2'd0;
        end else begin
            write_enable  <= write5;
            write_publish <= publish5;
        end
    end

    always_ff @(posedge clk) begin
        skid       <= window[8*PAYLOAD +: 8*SKID_BYTES];
        write_data <= {window[8*PAYLOAD-1:0], header5};
        write_mask <= {mask5, 1'b1};
        write_slot <= slot5;
    end

    // ------------------------------------------------------------------
    // CLOCK REQUESTS
    // ------------------------------------------------------------------
    assign active = trigger_pending | enabled_seen
                  | (stage3_bytes != 5'd0) | stage3_flush | stage3_disable
                  | (stage4_bytes != 5'd0) | stage4_flush | stage4_disable
                  | (fill != 5'd0) | (skid_count != 5'd0) | close_wait
                  | write5 | (publish5 != 2'd0) | write_enable | (write_publish != 2'd0);

    assign write_request = (stage4_bytes != 5'd0) | (skid_count != 5'd0) | stage4_flush | stage4_disable
                         | close_wait | ((fill != 5'd0) & (age_left == 8'd1))
                         | write5 | (publish5 != 2'd0);

endmodule
