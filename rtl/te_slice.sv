// Trace slice of one core, from its retire bus to its record FIFO.
module te_slice #(
    parameter  int ASM_BYTES   = 16,
    parameter  int CORE_ID     = 0,
    localparam int RECORD_BITS = 8 * ASM_BYTES
) (
    input  logic                   clk_slice,     // gated clk_core
    input  logic                   clk_fifo_wr,   // gated clk_core
    input  logic                   clk_fifo_rd,   // gated clk_half
    input  logic                   scan_en,
    input  logic                   rst_core,
    input  logic                   rst_half,
    input  logic                   rst_any,

    // Retire bus
    input  logic                   rt_valid,
    input  logic [1:0]             rt_br_valid,
    input  logic [1:0]             rt_br_taken,
    input  logic [1:0]             rt_br_indirect,
    input  logic                   rt_excp,
    input  logic [47:0]            rt_target,
    input  logic [47:0]            rt_pc,
    input  logic [15:0]            rt_ctx,

    // Configuration and sideband, clk_half
    input  logic                   trace_en,
    input  logic [15:0]            sync_period,
    input  logic [7:0]             close_cycles,
    input  logic                   trigger_toggle,
    input  logic                   flush_toggle,
    input  logic                   lost_clear_toggle,
    input  logic [63:0]            timestamp,
    input  logic                   ts_valid,

    // Status and clock requests, clk_core
    output logic [31:0]            lost_count,
    output logic                   slice_clk_req,
    output logic                   wr_clk_req,
    output logic                   busy,

    // Read side, clk_half
    output logic                   rd_clk_req,
    output logic                   rd_empty,
    input  logic                   rd_pop,
    output logic                   rd_valid,
    output logic [RECORD_BITS-1:0] rd_data,
    output logic [8:0]             pub_count,     // clk_core
    output logic [8:0]             rd_count
);

    // STAGE 2 SIGNALS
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

    // STAGE 3 SIGNALS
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

    // RECORD WRITES
    logic                   write_enable;
    logic [7:0]             write_slot;
    logic [RECORD_BITS-1:0] write_data;
    logic [ASM_BYTES-1:0]   write_mask;
    logic [1:0]             write_publish;
    logic                   publish_pending;
    logic                   assembler_active;
    logic                   toggle_pending;
    logic                   slice_active;

    te_capture u_capture (
        .clk            (clk_slice),
        .rst_any        (rst_any),
        .trace_en       (trace_en),
        .rt_valid       (rt_valid),
        .rt_br_valid    (rt_br_valid),
        .rt_br_taken    (rt_br_taken),
        .rt_br_indirect (rt_br_indirect),
        .rt_excp        (rt_excp),
        .rt_target      (rt_target),
        .rt_pc          (rt_pc),
        .rt_ctx         (rt_ctx),
        .enabled        (enabled),
        .group_valid    (group_valid),
        .atom_count     (atom_count),
        .atom_bits      (atom_bits),
        .address_event  (address_event),
        .exception      (exception),
        .target         (target),
        .pc             (pc),
        .ctx            (ctx)
    );

    te_atom_packer u_atoms (
        .clk            (clk_slice),
        .rst_any        (rst_any),
        .group_admitted (group_admitted),
        .atom_count     (atom_count),
        .atom_bits      (atom_bits),
        .address_event  (address_event),
        .merge_allowed  (merge_allowed),
        .held_present   (held_present),
        .held_emit_q    (held_emit_q),
        .held_byte_q    (held_byte_q),
        .atom_emit_q    (atom_emit_q),
        .atom_byte_q    (atom_byte_q)
    );

    te_addr_compressor u_addr (
        .clk                  (clk_slice),
        .rst_any              (rst_any),
        .enabled              (enabled),
        .sync_period          (sync_period),
        .loss_pending         (loss_pending),
        .group_admitted       (group_admitted),
        .address_event        (address_event),
        .exception            (exception),
        .target               (target),
        .pc                   (pc),
        .ctx                  (ctx),
        .sync_wanted          (sync_wanted),
        .timestamp_due        (timestamp_due),
        .address_length       (address_length),
        .field_emit_q         (field_emit_q),
        .field_is_timestamp_q (field_is_timestamp_q),
        .sync_field_q         (sync_field_q),
        .address_emit_q       (address_emit_q),
        .address_length_q     (address_length_q),
        .address_header_q     (address_header_q),
        .target_q             (target_q)
    );

    te_assembler #(
        .ASM_BYTES (ASM_BYTES),
        .CORE_ID   (CORE_ID)
    ) u_asm (
        .clk                  (clk_slice),
        .rst_core             (rst_core),
        .rst_any              (rst_any),
        .ts_valid             (ts_valid),
        .close_cycles         (close_cycles),
        .trigger_toggle       (trigger_toggle),
        .flush_toggle         (flush_toggle),
        .lost_clear_toggle    (lost_clear_toggle),
        .timestamp            (timestamp),
        .enabled              (enabled),
        .group_valid          (group_valid),
        .group_has_atoms      (atom_count != 2'd0),
        .address_event        (address_event),
        .held_present         (held_present),
        .sync_wanted          (sync_wanted),
        .timestamp_due        (timestamp_due),
        .address_length       (address_length),
        .group_admitted       (group_admitted),
        .loss_pending         (loss_pending),
        .merge_allowed        (merge_allowed),
        .held_emit_q          (held_emit_q),
        .held_byte_q          (held_byte_q),
        .atom_emit_q          (atom_emit_q),
        .atom_byte_q          (atom_byte_q),
        .field_emit_q         (field_emit_q),
        .field_is_timestamp_q (field_is_timestamp_q),
        .sync_field_q         (sync_field_q),
        .address_emit_q       (address_emit_q),
        .address_length_q     (address_length_q),
        .address_header_q     (address_header_q),
        .target_q             (target_q),
        .read_count           (rd_count),
        .write_enable         (write_enable),
        .write_slot           (write_slot),
        .write_data           (write_data),
        .write_mask           (write_mask),
        .write_publish        (write_publish),
        .lost_count           (lost_count),
        .active               (assembler_active),
        .write_request        (wr_clk_req),
        .toggle_pending       (toggle_pending)
    );

    te_trace_fifo #(
        .ASM_BYTES (ASM_BYTES)
    ) u_fifo (
        .clk_write       (clk_fifo_wr),
        .clk_read        (clk_fifo_rd),
        .scan_en         (scan_en),
        .rst_any         (rst_any),
        .write_enable    (write_enable),
        .write_slot      (write_slot),
        .write_data      (write_data),
        .write_mask      (write_mask),
        .write_publish   (write_publish),
        .publish_count   (pub_count),
        .publish_pending (publish_pending),
        .read_pop        (rd_pop),
        .read_empty      (rd_empty),
        .read_valid      (rd_valid),
        .read_data       (rd_data),
        .read_count      (rd_count),
        .read_request    (rd_clk_req)
    );

    // CLOCK REQUESTS
    // The slice clock runs while trace is enabled, while anything is held
    // or in flight, and while a toggle from te_regs is still unseen.
    assign slice_active  = group_valid | enabled | held_present | timestamp_due | assembler_active;
    assign slice_clk_req = trace_en | slice_active | toggle_pending;
    assign busy          = slice_active | publish_pending;

endmodule
