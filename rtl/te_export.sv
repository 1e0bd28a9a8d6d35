// Packs records onto the four PHY lane words, one beat per clk_quarter cycle.
module te_export #(
    parameter  int ASM_BYTES    = 16,
    localparam int RECORD_BITS  = 8 * ASM_BYTES,
    localparam int HAND_RECORDS = (ASM_BYTES == 12) ? 2 : 1
) (
    input  logic                                     clk_export,   // gated clk_quarter
    input  logic                                     rst_any,

    // Funnel
    input  logic [HAND_RECORDS-1:0]                  hand_valid,
    input  logic [HAND_RECORDS-1:0][RECORD_BITS-1:0] hand_data,
    output logic [1:0]                               export_take,
    output logic                                     export_busy,
    output logic                                     export_clk_req,

    // PHY
    output logic [31:0]                              phy_lane0,
    output logic [31:0]                              phy_lane1,
    output logic [31:0]                              phy_lane2,
    output logic [31:0]                              phy_lane3,
    output logic [3:0]                               phy_valid
);

    // Words left over from a record that did not fit into the last beat. At
    // 12 bytes at most two remain, at 20 bytes at most four, at 16 none.
    localparam int RECORD_WORDS   = ASM_BYTES / 4;
    localparam int RESIDUAL_WORDS = (RECORD_WORDS == 3) ? 2 : (RECORD_WORDS == 5) ? 4 : 1;
    localparam int STREAM_WORDS   = 4 + RESIDUAL_WORDS;
    localparam int HAND_WORDS     = HAND_RECORDS * RECORD_WORDS;

    logic [RESIDUAL_WORDS-1:0][31:0] residual;
    logic [2:0]                      residual_count;

    // TAKE DECISION
    // Take the fewest records that fill a beat, as long as the words left over
    // fit in the residual.
    logic [1:0] take;
    logic [3:0] total_words;
    logic [2:0] beat_words;

    always_comb begin
        take = 2'd0;
        for (int k = 1; k <= HAND_RECORDS; k++) begin
            if (hand_valid[k-1]
                && (int'(residual_count) + RECORD_WORDS * (k - 1) < 4)
                && (int'(residual_count) + RECORD_WORDS * k <= 4 + RESIDUAL_WORDS)) begin
                take = 2'(k);
            end
        end
    end

    assign total_words = 4'(residual_count) + 4'(RECORD_WORDS) * 4'(take);
    assign beat_words  = (total_words > 4'd4) ? 3'd4 : 3'(total_words);
    assign export_take = take;

    // WORD STREAM
    // Residual words first, then the offered records in order.
    logic [HAND_WORDS-1:0][31:0]   hand_words;
    logic [STREAM_WORDS-1:0][31:0] stream;

    assign hand_words = hand_data;

    always_comb begin
        for (int j = 0; j < STREAM_WORDS; j++) begin
            stream[j] = '0;
            for (int r = 0; r <= RESIDUAL_WORDS; r++) begin
                if (int'(residual_count) == r) begin
                    if (j < r) begin
                        stream[j] = residual[j % RESIDUAL_WORDS];
                    end else if (j - r < HAND_WORDS) begin
                        stream[j] = hand_words[(j - r) % HAND_WORDS];
                    end
                end
            end
        end
    end

    // BEAT REGISTERS
    always_ff @(posedge clk_export) begin
        if (rst_any) begin
            phy_valid      <= '0;
            phy_lane0      <= '0;
            phy_lane1      <= '0;
            phy_lane2      <= '0;
            phy_lane3      <= '0;
            residual_count <= '0;
        end else begin
            for (int j = 0; j < 4; j++) begin
                phy_valid[j] <= 3'(j) < beat_words;
            end
            if (beat_words != '0) begin
                phy_lane0 <= stream[0];
                phy_lane1 <= stream[1];
                phy_lane2 <= stream[2];
                phy_lane3 <= stream[3];
            end
            residual_count <= 3'(total_words - 4'(beat_words));
        end
    end

    always_ff @(posedge clk_export) begin
        for (int k = 0; k < RESIDUAL_WORDS; k++) begin
            residual[k] <= stream[4 + k];
        end
    end

    // CLOCK REQUEST
    // The gate stays open until phy_valid has been registered low, so that no
    // beat is held on the lanes.
    assign export_busy    = (residual_count != '0) || (phy_valid != '0);
    assign export_clk_req = (|hand_valid) || export_busy;

    // A record is never split so far that its tail outlives the next beat.
    // The funnel relies on this for flush completion.
    ResidualBelowRecord: assert property (@(posedge clk_export) disable iff (rst_any)
        int'(residual_count) < RECORD_WORDS);

endmodule
