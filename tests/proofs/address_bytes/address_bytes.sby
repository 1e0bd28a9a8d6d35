[tasks]
# COMPARED
# Stages 1 to 5 of one slice (te_capture, te_atom_packer, te_addr_compressor)
# feed the released te_assembler (CORE_ID 1, ASM_BYTES 16) and a copy with
# one changed constant at te_assembler.sv line 458 (address_part). The
# upstream copy is shared, and its only inputs from the assembler
# (group_admitted, loss_pending, merge_allowed) are asserted equal. Every
# assembler output must be equal, and so must every write_data lane that the
# macros take (write_enable and its write_mask bit high).
#
# ASSUMPTIONS
# - Every input is free, including the clk_half toggles, ts_valid,
#   lost_subtrahend, timestamp and the FIFO's read_count.
# - rst_core is high only with rst_any.
# - Both copies start from zeros.
# - Not modelled: the slice clock gate (both copies share the gated clock, so
#   a gated cycle stops both), scan, and the FIFO macros beyond their masked
#   writes.

# seed 2 number 14: bit 1 of the constant 3 inverted in 3'(b) <= address_length_q,
# so target byte 2 is placed at stream byte 3 of an address packet of any length
prove

# CHECK THAT MUST FAIL
# The constant 1 made 3, so target byte 1 is lost for lengths 1 and 2.
control

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_slang -D MUTANT=te_assembler_mutant te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler.sv te_assembler_mutant.sv miter.sv --top miter
control: read_slang -D MUTANT=te_assembler_control te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler.sv te_assembler_control.sv miter.sv --top miter
prep -top miter
setundef -zero -init
async2sync

[files]
te_capture.sv
te_atom_packer.sv
te_addr_compressor.sv
te_assembler.sv
prove: te_assembler_mutant.sv
control: te_assembler_control.sv
miter.sv
