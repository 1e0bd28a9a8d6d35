[tasks]
# COMPARED
# One slice at ASM_BYTES 16, from the retire bus to the record writes, with a
# second copy of the stage 2 skid bound (shadow.svh) that carries one mutant
# and is stepped by the design's own admit. Every mutant below reaches the
# outputs only through skid_room, so each proof asserts that the mutated
# skid_room equals the design's in every cycle where cycle_work, ts_valid,
# fifo_room and no reset let the skid rule decide. While that holds, every
# register outside the shadow is the same and no output can differ.
#
# ASSUMPTIONS
# - Every input of the retire bus, trace_en, the three toggles, the timestamp,
#   the subtrahend and both resets is free in every cycle. The first cycle is
#   a reset.
# - sync_period is at least 16 and close_cycles at least 1, as the register
#   block clamps them.
# - ts_valid falls only in a cycle in which rst_any is high or was high in the
#   cycle before, since only a clk_half reset clears it.
# - The reader takes at most one record per clk_core cycle and never passes
#   the write side (write_alloc). The FIFO reads at most one record per
#   clk_half cycle and only published records, so the model reads at least as
#   early as the hardware. A domain reset empties both sides together, as the
#   specification states.
# - The slice clock runs in every cycle. The root gate stops it only while the
#   slice is idle (no group, trace disabled, nothing in flight), where a
#   stopped clock leaves spare_records older and smaller than the model's.
# - Only the 16-byte record width is examined.

# no mutant: the skid rule never refuses a cycle that the other rules admit
skid_always
# fixed draw number 16: admitted_base + 1 for address length 3
fixed_16
# fixed draw number 24: headroom from 29 for address length 1
fixed_24
# fixed draw number 28: excess[1] inverted in dropped_sum, which rests on the
# reader model (see fixed_28_free_read)
fixed_28
# seed 2 number 0: bit 2 of 25 - excess inverted for no address
seed2_0
# seed 2 number 19: loss_pending inverted in group_bytes
seed2_19
# seed 3 number 25: hold_if_admitted stuck at 0
seed3_25
# seed 6 number 31: skid_headroom[5] stuck at 1 in the compare
seed6_31
# seed 7 number 0: the hold term inverted before group_has_atoms
seed7_0
# skid_always with the reader free, and with ts_valid free
free_read
free_ts_valid
# excess stays below 10
probe_excess_10

# CHECKS THAT MUST FAIL
# A shadow headroom that starts from 15 instead of 25, so the compare is live.
sanity_base_15
# Fixed draw number 28 with the reader free: a drop right after a sync group
# leaves the mutated excess at 1 and an overflow group then finds room at once.
fixed_28_free_read
# A group is admitted, excess reaches 6 and the skid holds more than 14 bytes,
# so the proofs are not vacuous.
probe_no_admit
probe_excess_6
probe_skid_14

[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
skid_always: read_slang -D PROPERTY_SKID_ALWAYS te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
fixed_16: read_slang -D MUTANT_LENGTH_THREE te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
fixed_24: read_slang -D MUTANT_BASE_29 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
fixed_28: read_slang -D MUTANT_DROPPED_BIT1 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed2_0: read_slang -D MUTANT_DIFFERENCE_BIT2 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed2_19: read_slang -D MUTANT_LOSS_TERM te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed3_25: read_slang -D MUTANT_HOLD_ZERO te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed6_31: read_slang -D MUTANT_HEADROOM_BIT5 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed7_0: read_slang -D MUTANT_HOLD_INVERTED te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
free_read: read_slang -D PROPERTY_SKID_ALWAYS -D FREE_READ te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
free_ts_valid: read_slang -D PROPERTY_SKID_ALWAYS -D FREE_TS_VALID te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_excess_10: read_slang -D PROPERTY_SKID_ALWAYS -D PROBE_EXCESS=10 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
sanity_base_15: read_slang -D MUTANT_SANITY_BASE te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
fixed_28_free_read: read_slang -D MUTANT_DROPPED_BIT1 -D FREE_READ te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_no_admit: read_slang -D PROPERTY_SKID_ALWAYS -D PROBE_NO_ADMIT te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_excess_6: read_slang -D PROPERTY_SKID_ALWAYS -D PROBE_EXCESS=6 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_skid_14: read_slang -D PROPERTY_SKID_ALWAYS -D PROBE_SKID_WIDTH te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
prep -top admission_top

[files]
te_capture.sv
te_atom_packer.sv
te_addr_compressor.sv
te_assembler_proof.sv
admission_top.sv
