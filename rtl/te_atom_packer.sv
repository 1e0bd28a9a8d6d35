// Atom holding and atom packet bytes of one core.
module te_atom_packer (
    input  logic       clk,
    input  logic       rst_any,

    // Stage 2
    input  logic       group_admitted,
    input  logic [1:0] atom_count,
    input  logic [1:0] atom_bits,
    input  logic       address_event,
    input  logic       merge_allowed,    // no overflow, sync or timestamp in this cycle
    output logic       held_present,

    // Stage 3
    output logic       held_emit_q,
    output logic [7:0] held_byte_q,
    output logic       atom_emit_q,
    output logic [7:0] atom_byte_q
);

    logic [1:0] held_count;
    logic [1:0] held_bits;
    logic       held_emit;
    logic       atom_emit;
    logic       merge;
    logic       hold;
    logic [2:0] packet_count;
    logic [3:0] packet_bits;
    logic [7:0] held_byte;
    logic [7:0] atom_byte;

    // PACKET CHOICE
    // Held atoms never wait a second cycle: they merge with this group's
    // atoms when the cycle allows it, and go out alone otherwise.
    assign held_present = held_count != 2'd0;
    assign merge        = group_admitted & merge_allowed & held_present;
    assign held_emit    = held_present & ~merge;
    assign atom_emit    = merge | (group_admitted & address_event & (atom_count != 2'd0));
    assign hold         = group_admitted & ~address_event & ~merge & (atom_count != 2'd0);

    // ATOM BYTES
    always_comb begin
        if (merge) begin
            packet_count = {1'b0, held_count} + {1'b0, atom_count};
            packet_bits  = {2'b00, held_bits} | ({2'b00, atom_bits} << held_count);
        end else begin
            packet_count = {1'b0, atom_count};
            packet_bits  = {2'b00, atom_bits};
        end
    end

    assign held_byte = {2'b10, held_count - 2'd1, 2'b00, held_bits};
    assign atom_byte = {2'b10, 2'(packet_count - 3'd1), packet_bits};

    // HELD ATOMS
    always_ff @(posedge clk) begin
        if (rst_any) begin
            held_count  <= 2'd0;
            held_emit_q <= 1'b0;
            atom_emit_q <= 1'b0;
        end else begin
            held_count  <= hold ? atom_count : 2'd0;
            held_emit_q <= held_emit;
            atom_emit_q <= atom_emit;
        end
    end

    always_ff @(posedge clk) begin
        held_bits   <= atom_bits;
        held_byte_q <= held_byte;
        atom_byte_q <= atom_byte;
    end

endmodule
