// Round-robin drain of the four slice FIFOs into a record queue for the export.
module te_funnel #(
    parameter  int ASM_BYTES    = 16,
    localparam int RECORD_BITS  = 8 * ASM_BYTES,
    localparam int HAND_RECORDS = (ASM_BYTES == 12) ? 2 : 1
) (
    input  logic                                    clk_funnel,   // gated clk_half
    input  logic                                    rst_any,
    input  logic                                    half_phase,

    // Configuration
    input  logic                                    trace_en,
    input  logic                                    flush_toggle,
    input  logic                                    flush_request,

    // Slice read sides
    input  logic [3:0]                              rd_empty,
    output logic [3:0]                              rd_pop,
    input  logic [3:0]                              rd_valid,
    input  logic [3:0][RECORD_BITS-1:0]             rd_data,
    input  logic [3:0][8:0]                         pub_count,    // clk_core
    input  logic [3:0][8:0]                         rd_count,
    input  logic [3:0]                              slice_busy,   // clk_core

    // Export
    output logic [HAND_RECORDS-1:0]                 hand_valid,
    output logic [HAND_RECORDS-1:0][RECORD_BITS-1:0] hand_data,
    input  logic [1:0]                              export_take,  // clk_quarter
    input  logic                                    export_enable,
    input  logic                                    export_busy,  // clk_quarter

    // Status
    output logic                                    draining,
    output logic                                    flush_done,
    output logic                                    funnel_clk_req
);

    // Pops are issued only while the queue has room for every record in
    // flight, so the depth must cover the slice read latency at full load.
    localparam int QUEUE_DEPTH    = (ASM_BYTES == 12) ? 6 : 4;
    localparam int COUNT_BITS     = $clog2(QUEUE_DEPTH + 1);
    localparam int PUBLISH_CYCLES = 8;  // clk_half cycles for the slices to publish
    localparam int TAIL_BEATS     = 2;  // clk_quarter beats until the PHY has sampled the last word
    localparam int DRAIN_SETTLE   = 3;  // idle clk_half cycles before DRAINING falls

    // RECORD QUEUE
    logic [QUEUE_DEPTH-1:0][RECORD_BITS-1:0] queue_data;
    logic [COUNT_BITS-1:0]                   queue_count;
    logic [COUNT_BITS-1:0]                   in_flight;
    logic [1:0]                              taken;
    logic                                    arriving;
    logic [RECORD_BITS-1:0]                  arriving_data;
    logic [COUNT_BITS-1:0]                   append_index;

    // The export takes records only on clk_half edges that are also
    // clk_quarter edges, and only when its own gate passes that edge. The
    // gate is also forced open by rst_any, which is left out here because
    // the funnel is then in reset and the term would put a 1 ns clk_core
    // path onto every queue select.
    assign taken = (half_phase && export_enable) ? export_take : 2'd0;

    // Pops go to different slices in different cycles and every slice has
    // the same read latency, so at most one rd_valid is high at a time.
    always_comb begin
        arriving_data = '0;
        for (int i = 0; i < 4; i++) begin
            arriving_data = arriving_data | (rd_data[i] & {RECORD_BITS{rd_valid[i]}});
        end
    end

    assign arriving     = (|rd_valid) && (in_flight != '0);
    assign append_index = queue_count - COUNT_BITS'(taken);

    always_ff @(posedge clk_funnel) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (arriving && append_index == COUNT_BITS'(i)) begin
                queue_data[i] <= arriving_data;
            end else if (taken == 2'd1 && i + 1 < QUEUE_DEPTH) begin
                queue_data[i] <= queue_data[(i + 1) % QUEUE_DEPTH];
            end else if (taken == 2'd2 && i + 2 < QUEUE_DEPTH) begin
                queue_data[i] <= queue_data[(i + 2) % QUEUE_DEPTH];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < HAND_RECORDS; k++) begin
            hand_valid[k] = queue_count > COUNT_BITS'(k);
            hand_data[k]  = queue_data[k];
        end
    end

    // ROUND ROBIN
    // A slice is not popped in the cycle after its pop, since its rd_empty
    // takes the pop into account only from the following cycle.
    logic [1:0] last_grant;
    logic [3:0] candidate;
    logic [3:0] grant;
    logic [1:0] grant_index;
    logic       has_credit;

    assign candidate  = ~rd_empty & ~rd_pop;
    assign has_credit = (queue_count + in_flight) < COUNT_BITS'(QUEUE_DEPTH);

    always_comb begin
        grant       = '0;
        grant_index = last_grant;
        for (int offset = 4; offset >= 1; offset--) begin
            if (candidate[2'(last_grant + 2'(offset))] && has_credit) begin
                grant       = '0;
                grant[2'(last_grant + 2'(offset))] = 1'b1;
                grant_index = 2'(last_grant + 2'(offset));
            end
        end
    end

    always_ff @(posedge clk_funnel) begin
        if (rst_any) begin
            rd_pop      <= '0;
            last_grant  <= 2'd3;
            queue_count <= '0;
            in_flight   <= '0;
        end else begin
            rd_pop      <= grant;
            last_grant  <= grant_index;
            queue_count <= queue_count - COUNT_BITS'(taken) + COUNT_BITS'(arriving);
            in_flight   <= in_flight + COUNT_BITS'(|grant) - COUNT_BITS'(arriving);
        end
    end

    // RECORD COUNTS
    // Pops issued and records taken by the export, for flush completion.
    logic [4:0] pops_issued;
    logic [4:0] records_handed;

    always_ff @(posedge clk_funnel) begin
        if (rst_any) begin
            pops_issued    <= '0;
            records_handed <= '0;
        end else begin
            pops_issued    <= pops_issued + 5'(|grant);
            records_handed <= records_handed + 5'(taken);
        end
    end

    // DRAIN STATUS
    localparam int SETTLE_BITS = $clog2(DRAIN_SETTLE + 1);

    logic                   pending;
    logic [SETTLE_BITS-1:0] settle;

    assign pending = (|slice_busy) || !(&rd_empty) || (queue_count != '0) || (in_flight != '0)
                     || export_busy;

    // The settle count bridges the cycle between a slice publishing and its
    // rd_empty falling, during which nothing looks pending.
    always_ff @(posedge clk_funnel) begin
        if (rst_any) begin
            settle <= '0;
        end else if (trace_en || pending) begin
            settle <= SETTLE_BITS'(DRAIN_SETTLE);
        end else if (settle != '0) begin
            settle <= settle - 1'b1;
        end
    end

    assign draining = !trace_en && (settle != '0);

    // FLUSH
    typedef enum logic [2:0] {
        FLUSH_IDLE,
        FLUSH_WAIT,
        FLUSH_TRACK,
        FLUSH_SEND,
        FLUSH_TAIL
    } flush_state_t;

    flush_state_t    flush_state;
    logic            flush_seen;
    logic            flush_new;
    logic [3:0]      flush_timer;
    logic [3:0][8:0] flush_snapshot;
    logic [3:0]      flush_reached;
    logic [4:0]      flush_target;
    logic [4:0]      handed_past_target;

    assign flush_new          = flush_toggle != flush_seen;
    assign handed_past_target = records_handed - flush_target;

    always_ff @(posedge clk_funnel) begin
        if (rst_any) begin
            flush_seen  <= flush_toggle;
            flush_state <= FLUSH_IDLE;
            flush_timer <= '0;
            flush_done  <= 1'b0;
        end else begin
            flush_seen <= flush_toggle;
            flush_done <= 1'b0;

            if (flush_new) begin
                flush_state <= FLUSH_WAIT;
                flush_timer <= 4'(PUBLISH_CYCLES - 1);
            end else begin
                case (flush_state)
                    FLUSH_WAIT: begin
                        if (flush_timer == '0) begin
                            flush_state <= FLUSH_TRACK;
                        end else begin
                            flush_timer <= flush_timer - 4'd1;
                        end
                    end
                    FLUSH_TRACK: begin
                        if (&flush_reached) begin
                            flush_state <= FLUSH_SEND;
                        end
                    end
                    FLUSH_SEND: begin
                        if (!handed_past_target[4]) begin
                            flush_state <= FLUSH_TAIL;
                            flush_timer <= 4'(TAIL_BEATS);
                        end
                    end
                    FLUSH_TAIL: begin
                        if (flush_timer != '0) begin
                            if (half_phase) begin
                                flush_timer <= flush_timer - 4'd1;
                            end
                        end else if (!draining) begin
                            flush_state <= FLUSH_IDLE;
                            flush_done  <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // Snapshot and targets carry no reset, as every state that reads them
    // loads them first.
    always_ff @(posedge clk_funnel) begin
        if (flush_state == FLUSH_WAIT && flush_timer == '0) begin
            flush_snapshot <= pub_count;
            flush_reached  <= '0;
        end else if (flush_state == FLUSH_TRACK) begin
            for (int i = 0; i < 4; i++) begin
                flush_reached[i] <= flush_reached[i] || (rd_count[i] == flush_snapshot[i]);
            end
        end

        if (flush_state == FLUSH_TRACK) begin
            flush_target <= pops_issued;
        end
    end

    // CLOCK REQUEST
    // flush_request announces a toggle change one cycle ahead, so the gate is
    // open on the edge that changes it. Requesting on the change itself would
    // miss two changes in a row, which leave the toggle where it was.
    assign funnel_clk_req = (queue_count != '0) || (in_flight != '0) || !(&rd_empty)
                            || (|rd_pop)
                            || flush_request || flush_new || (flush_state != FLUSH_IDLE) || flush_done
                            || (trace_en ? (settle != SETTLE_BITS'(DRAIN_SETTLE)) : (settle != '0 || pending));

endmodule
