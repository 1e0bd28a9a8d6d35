    // ------------------------------------------------------------------
    // PROOF: READ SIDE
    // ------------------------------------------------------------------
    // Records leave one at a time and never ahead of the write side. The
    // reader may take a record in every clk_core cycle, faster than the
    // FIFO can, and may take records that are not yet published. The
    // search for overwritten records reads published records only.
    logic [8:0] publish_total;
    logic       rst_any_seen;
    logic       ts_valid_seen;
    logic       proof_init = 1'b1;

    always_ff @(posedge clk) begin
        proof_init    <= 1'b0;
        rst_any_seen  <= rst_any;
        ts_valid_seen <= ts_valid;
        if (rst_any) begin
            read_count    <= 9'd0;
            publish_total <= 9'd0;
        end else begin
            read_count    <= read_count + 9'(read_step);
            publish_total <= publish_total + 9'(write_publish);
        end
    end

    always_comb begin
        if (proof_init) assume (rst_any & rst_core);
`ifndef FREE_READ
`ifdef READ_PUBLISHED
        if (read_step) assume (read_count != publish_total);
`else
        if (read_step) assume (read_count != write_alloc);
`endif
`endif
        // ts_valid falls only under a clk_half reset, which is part of rst_any
`ifndef FREE_TS_VALID
        if (!proof_init && ts_valid_seen && !ts_valid) assume (rst_any | rst_any_seen);
`endif
    end

    // ------------------------------------------------------------------
    // PROOF: MUTATED COPY OF THE SKID BOUND
    // ------------------------------------------------------------------
    logic [4:0] shadow_excess;
    logic [6:0] shadow_headroom;
    logic [4:0] shadow_group_bytes;
    logic       shadow_skid_room;
    logic       shadow_hold;
    logic [3:0] shadow_carried;
    logic [5:0] shadow_base;
    logic [5:0] shadow_sum;
    logic [5:0] shadow_difference;
    logic [4:0] shadow_excess_if_admitted [7];
    logic [6:0] shadow_headroom_if_admitted [7];
    logic [5:0] shadow_dropped_sum;
    logic [4:0] shadow_excess_if_dropped;
    logic [6:0] shadow_headroom_if_dropped;

    always_comb begin
        shadow_group_bytes = 5'd0;
        if (group_valid) begin
`ifdef MUTANT_LOSS_TERM
            shadow_group_bytes = (~loss_pending ? 5'd2 : 5'd0) + (sync_wanted ? 5'd9 : 5'd0)
                               + 5'(group_has_atoms) + (address_event ? 5'd7 : 5'd0);
`else
            shadow_group_bytes = (loss_pending ? 5'd2 : 5'd0) + (sync_wanted ? 5'd9 : 5'd0)
                               + 5'(group_has_atoms) + (address_event ? 5'd7 : 5'd0);
`endif
        end
    end

    assign shadow_skid_room = ~shadow_headroom[6]
`ifdef MUTANT_HEADROOM_BIT5
                            & (7'(shadow_group_bytes) <= (shadow_headroom | 7'h20))
`else
                            & (7'(shadow_group_bytes) <= shadow_headroom)
`endif
                            & (7'(group_reach) <= shadow_headroom + 7'(PAYLOAD))
                            & ~(break_record & (shadow_excess != 5'd0));

`ifdef MUTANT_HOLD_ZERO
    assign shadow_hold = 1'b0;
`elsif MUTANT_HOLD_INVERTED
    assign shadow_hold = ~(group_valid & ~address_event & ~merge_if_admitted) & group_has_atoms;
`else
    assign shadow_hold = hold_if_admitted;
`endif
    assign shadow_carried = 4'(shadow_hold) + ((group_valid & sync_wanted) ? 4'd9 : 4'd0) + 4'd1;
    assign shadow_base    = 6'(shadow_excess) + 6'(packet_bytes) + 6'(break_record) - 6'(PAYLOAD);

    always_comb begin
        for (int length = 0; length < 7; length++) begin
            shadow_sum = shadow_base + 6'(length);
`ifdef MUTANT_LENGTH_THREE
            if (length == 3) shadow_sum = shadow_base + 6'd1;
`endif
            shadow_excess_if_admitted[length]   = shadow_sum[5] ? 5'd0 : 5'(shadow_sum);
            shadow_difference                   = 6'(SKID_BYTES + 1) - 6'(shadow_excess_if_admitted[length]);
`ifdef MUTANT_BASE_29
            if (length == 1) shadow_difference = 6'd29 - 6'(shadow_excess_if_admitted[length]);
`endif
`ifdef MUTANT_SANITY_BASE
            shadow_difference = 6'd15 - 6'(shadow_excess_if_admitted[length]);
`endif
`ifdef MUTANT_DIFFERENCE_BIT2
            if (length == 0) shadow_difference[2] = ~shadow_difference[2];
`endif
            shadow_headroom_if_admitted[length] = 7'($signed(shadow_difference)) - 7'(shadow_carried);
        end
    end

`ifdef MUTANT_DROPPED_BIT1
    assign shadow_dropped_sum = 6'(shadow_excess ^ 5'd2) + 6'(dropped_bytes) - 6'(PAYLOAD);
`else
    assign shadow_dropped_sum = 6'(shadow_excess) + 6'(dropped_bytes) - 6'(PAYLOAD);
`endif
    assign shadow_excess_if_dropped   = shadow_dropped_sum[5] ? 5'd0 : 5'(shadow_dropped_sum);
    assign shadow_headroom_if_dropped = 7'(SKID_BYTES) - 7'(shadow_excess_if_dropped);

    always_ff @(posedge clk) begin
        if (rst_any) begin
            shadow_excess   <= 5'd0;
            shadow_headroom <= 7'(SKID_BYTES);
        end else if (admit) begin
            shadow_excess   <= shadow_excess_if_admitted[address_bytes];
            shadow_headroom <= shadow_headroom_if_admitted[address_bytes];
        end else begin
            shadow_excess   <= shadow_excess_if_dropped;
            shadow_headroom <= shadow_headroom_if_dropped;
        end
    end

    // ------------------------------------------------------------------
    // PROOF: RECORD WRITTEN BY THE CROSSBAR
    // ------------------------------------------------------------------
    logic [8:0] record5;
    logic [8:0] record6;

    always_ff @(posedge clk) begin
        record5 <= publish_first ? alloc_next : write_alloc;
        record6 <= record5;
    end

    // ------------------------------------------------------------------
    // PROOF: PROPERTIES
    // ------------------------------------------------------------------
    // Wherever the skid rule decides the cycle, the mutated copy decides
    // it the same way, so the mutant follows the same path.
    always_comb begin
        if (!proof_init && !rst_any) begin
`ifdef PROPERTY_SKID_ALWAYS
            if (cycle_work & ts_valid & fifo_room) assert (skid_room);
`else
            if (cycle_work & ts_valid & fifo_room) assert (shadow_skid_room == skid_room);
`endif
            // the read model against the write side
            assert (write_alloc == publish_total + 9'(write_publish) + 9'(publish5));
`ifdef PROBE_NO_ADMIT
            assert (!group_admitted);
`endif
`ifdef PROBE_EXCESS
            assert (excess < `PROBE_EXCESS);
`endif
`ifdef PROBE_SKID_WIDTH
            assert (skid_count <= 5'd14);
`endif
`ifdef PROPERTY_NO_OVERWRITE
            // a write never lands on a record that has not been read
            if (write_enable) assert (9'(record6 - read_count) < 9'(DEPTH));
`endif
`ifdef PROBE_FULL
            assert (9'(write_alloc - read_count) < 9'(`PROBE_FULL));
`endif
`ifdef PROPERTY_FIFO_BOUND
            assert (9'(write_alloc - read_count) <= 9'(DEPTH));
`endif
        end
    end
