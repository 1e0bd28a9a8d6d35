# REVISION 3
# Revision 3's patches lie in eco/rev3/, which revision 2's patch list (eco/*.patch)
# does not match. They are applied to a copy of revision 2's patched tree in a build
# folder of their own, so revision 2's tree and the databases built on it stay as
# they are.
REV3_DIR := $(BUILD)/rev3
REV3_TREE := $(REV3_DIR)/tree
REV3_PATCHES := $(sort $(wildcard eco/rev3/*.patch))
REV3_RTL_FILES := $(addprefix $(REV3_TREE)/,$(sort $(wildcard rtl/*.sv)))
REV3_DESIGN := eco/rev3/design.json
REV3_CONFIG := signoff/centaurus_te_rev3.toml

.PHONY: rev3-tree rev3-synth rev3-function rev3-test-model rev3-ci

rev3-tree: $(REV3_TREE)/applied

$(REV3_TREE)/inputs.sha256: $(ECO_TREE)/applied FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(REV3_PATCHES) $(PATCH_SUMS),$(ECO_COPIED))

$(REV3_TREE)/applied: $(REV3_TREE)/inputs.sha256
	@find $(REV3_TREE) -mindepth 1 -maxdepth 1 -not -name inputs.sha256 -exec rm -rf {} +
	cd $(ECO_TREE) && cp -r $(ECO_COPIED) $(abspath $(REV3_TREE))/
	@$(call check_patch_sums,$(REV3_PATCHES))
	@for patch in $(REV3_PATCHES); do \
		echo "patch: $$patch"; \
		patch -p1 -d $(REV3_TREE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@

# SYNTHESIS
# The patched RTL goes through the same script, libraries and constraints as releases
# 1.3 and 2.0. This netlist is the equivalence reference of the metal-only change.
REV3_SYNTH_DIR := $(REV3_DIR)/synth
REV3_SYNTH_NETLIST := $(REV3_SYNTH_DIR)/$(TOP).v

rev3-synth: $(REV3_TREE)/applied
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV3_SYNTH_DIR) RTL_FILES="$(REV3_RTL_FILES)" \
		SYNTH_NETLIST=$(REV3_SYNTH_NETLIST)

# FUNCTION
# The model's tests and the lock, design and bench checks of the revision 3
# configuration, for continuous integration.
rev3-function: $(REV3_TREE)/applied
	signoff run $(REV3_CONFIG) --only lock,design,bench --out $(REV3_DIR)/signoff/function -j $(SIGNOFF_CORES)

rev3-test-model: $(REV3_TREE)/applied
	python3 -m pytest -q -p no:cacheprovider $(REV3_TREE)/model

rev3-ci: rev3-test-model rev3-function
