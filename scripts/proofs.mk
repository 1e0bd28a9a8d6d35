# MUTANT PROOFS
# Surviving mutants that change no output, proved on copies of the revision 3 RTL. The
# copies and their mutated variants are made here from the tree and the cell models, so
# no RTL is kept under tests/proofs. Not part of make ci.
PROOF_DIR := $(BUILD)/proofs
PROOF_JOBS ?= 4
PROOF_RTL := $(REV3_TREE)/rtl

.PHONY: mutant-proofs

mutant-proofs: $(REV3_TREE)/applied
	rm -rf $(PROOF_DIR)

# skid admission
	mkdir -p $(PROOF_DIR)/skid_admission
	cp $(PROOF_RTL)/te_capture.sv $(PROOF_RTL)/te_atom_packer.sv $(PROOF_RTL)/te_addr_compressor.sv \
		tests/proofs/skid_admission/admission_top.sv tests/proofs/skid_admission/admission.sby \
		tests/proofs/skid_admission/overwrite.sby $(PROOF_DIR)/skid_admission/
	python3 tests/proofs/skid_admission/make_copy.py $(PROOF_RTL)/te_assembler.sv \
		tests/proofs/skid_admission/shadow.svh $(PROOF_DIR)/skid_admission/te_assembler_proof.sv

# address bytes
	mkdir -p $(PROOF_DIR)/address_bytes
	cp $(PROOF_RTL)/te_capture.sv $(PROOF_RTL)/te_atom_packer.sv $(PROOF_RTL)/te_addr_compressor.sv \
		$(PROOF_RTL)/te_assembler.sv tests/proofs/address_bytes/miter.sv \
		tests/proofs/address_bytes/address_bytes.sby $(PROOF_DIR)/address_bytes/
	python3 tests/proofs/make_variants.py tests/proofs/address_bytes/variants.txt $(PROOF_RTL) \
		$(PROOF_DIR)/address_bytes

# clock enables
	tests/proofs/clock_enables/prepare.sh $(PROOF_RTL) tb/cells/asap7_cells.sv $(PROOF_DIR)/clock_enables

	python3 tests/proofs/run_proofs.py --jobs $(PROOF_JOBS) tests/proofs/outcomes.txt $(PROOF_DIR)
