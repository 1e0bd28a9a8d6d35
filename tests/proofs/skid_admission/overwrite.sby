[tasks]
# COMPARED
# A bounded search, not a proof, for a write to a record that has not been
# read, with the FIFO cut to 8 records (PROOF_DEPTH) and the reader taking
# published records only. The mutant is seed 3 number 18, skid_records stuck
# at 0 (MUTANT_SKID_RECORDS), which fills the FIFO one record further than
# the design. The assumptions are those of admission.sby, with the reader
# limited to published records.

# no overwritten record within 30 cycles, design and mutant, and within 44
# cycles on the mutant
original_8
seed3_18_8
deep_seed3_18_8
# The design stops at 6 unread records beside the open one within 30 cycles.
probe_full_7_original
# The mutant stops at 7 within 30 cycles.
probe_full_8

# CHECKS THAT MUST FAIL
# The mutant reaches 6 and then 7 unread records beside the open one.
probe_full_6
probe_full_7

[options]
mode bmc
~deep_seed3_18_8: depth 30
deep_seed3_18_8: depth 44

[engines]
smtbmc yices

[script]
original_8: read_slang -D PROPERTY_SKID_ALWAYS -D PROPERTY_NO_OVERWRITE -D READ_PUBLISHED -D PROOF_DEPTH=8 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
seed3_18_8: read_slang -D PROPERTY_SKID_ALWAYS -D PROPERTY_NO_OVERWRITE -D READ_PUBLISHED -D PROOF_DEPTH=8 -D MUTANT_SKID_RECORDS te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
deep_seed3_18_8: read_slang -D PROPERTY_SKID_ALWAYS -D PROPERTY_NO_OVERWRITE -D READ_PUBLISHED -D PROOF_DEPTH=8 -D MUTANT_SKID_RECORDS te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_full_7_original: read_slang -D PROPERTY_SKID_ALWAYS -D READ_PUBLISHED -D PROOF_DEPTH=8 -D PROBE_FULL=7 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_full_8: read_slang -D PROPERTY_SKID_ALWAYS -D READ_PUBLISHED -D PROOF_DEPTH=8 -D MUTANT_SKID_RECORDS -D PROBE_FULL=8 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_full_6: read_slang -D PROPERTY_SKID_ALWAYS -D READ_PUBLISHED -D PROOF_DEPTH=8 -D MUTANT_SKID_RECORDS -D PROBE_FULL=6 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
probe_full_7: read_slang -D PROPERTY_SKID_ALWAYS -D READ_PUBLISHED -D PROOF_DEPTH=8 -D MUTANT_SKID_RECORDS -D PROBE_FULL=7 te_capture.sv te_atom_packer.sv te_addr_compressor.sv te_assembler_proof.sv admission_top.sv
prep -top admission_top

[files]
te_capture.sv
te_atom_packer.sv
te_addr_compressor.sv
te_assembler_proof.sv
admission_top.sv
