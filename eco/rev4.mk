# REVISION 4
# Revision 4 mends three faults of the reset, flush and capture logic and takes the beat
# phase from the divided clocks. Its patches in eco/rev4/ go onto a copy of revision 3's
# tree, and the patched design is laid out anew by the same flow as release 1.3, in
# folders of its own under build/rev4. Every target of the flow, the own checks and the
# hand-off runs here in an inner make that points the flow at those folders.
REV4_DIR := $(BUILD)/rev4
REV4_TREE := $(REV4_DIR)/tree
REV4_PATCHES := $(sort $(wildcard eco/rev4/*.patch))
REV4_RTL_FILES := $(addprefix $(REV4_TREE)/,$(sort $(wildcard rtl/*.sv)))
REV4_DESIGN := eco/rev4/design.json
REV4_CONFIG := signoff/centaurus_te_rev4.toml
REV4_SYNTH_DIR := $(REV4_DIR)/synth
REV4_SYNTH_NETLIST := $(REV4_SYNTH_DIR)/$(TOP).v
REV4_PNR_DIR := $(REV4_DIR)/pnr
REV4_SIGNOFF_DIR := $(BUILD)/signoff/$(basename $(notdir $(REV4_CONFIG)))

.PHONY: rev4-tree rev4-synth rev4-function rev4-signoff-function rev4-test-model rev4-ci

rev4-tree: $(REV4_TREE)/applied

$(REV4_TREE)/inputs.sha256: $(REV3_TREE)/applied FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES) $(PATCH_SUMS),$(ECO_COPIED))

$(REV4_TREE)/applied: $(REV4_TREE)/inputs.sha256
	@find $(REV4_TREE) -mindepth 1 -maxdepth 1 -not -name inputs.sha256 -exec rm -rf {} +
	cd $(REV3_TREE) && cp -r $(ECO_COPIED) $(abspath $(REV4_TREE))/
	@$(call check_patch_sums,$(REV4_PATCHES))
	@for patch in $(REV4_PATCHES); do \
		echo "patch: $$patch"; \
		patch -p1 -d $(REV4_TREE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@

# INNER MAKE
# The flow, checks and hand-off targets of release 1.3, with revision 4's sources and
# every build folder under build/rev4.
REV4_FLAGS = --no-print-directory BUILD=$(REV4_DIR) RTL_FILES="$(REV4_RTL_FILES)" SIGNOFF_CONFIG=$(REV4_CONFIG) \
	DESIGN_FILE=$(REV4_DESIGN) BENCH_DIR=$(REV4_TREE)/tb SIGNOFF_TIMING_DIR=$(REV4_SIGNOFF_DIR)/timing/func

REV4_TARGETS := synth place route own-checks scan-sim xcheck power-ratio vt-mix fifo-latency check-floorplan \
	clock-report handoff handoff-readback handoff-equiv handoff-scan trial-top trial-timing readback-ports \
	cluster-hold hold-classes south-ports ir-layers drc-markers

.PHONY: $(addprefix rev4-,$(filter-out synth,$(REV4_TARGETS)))

rev4-synth: $(REV4_TREE)/applied
	@$(MAKE) $(REV4_FLAGS) synth

$(addprefix rev4-,$(filter-out synth,$(REV4_TARGETS))): rev4-%: $(REV4_TREE)/applied
	@$(MAKE) $(REV4_FLAGS) $*

# FUNCTION
rev4-test-model: $(REV4_TREE)/applied
	python3 -m pytest -q -p no:cacheprovider $(REV4_TREE)/model

rev4-function: $(REV4_TREE)/applied
	signoff run $(REV4_CONFIG) --only lock,design,bench --out $(REV4_DIR)/signoff/function -j $(SIGNOFF_CORES)

rev4-signoff-function: $(REV4_TREE)/applied
	signoff run $(REV4_CONFIG) --only lock,design,bench,mutants --out $(REV4_DIR)/signoff/function \
		-j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
# The model's tests, the function checks with mutants, the flow through placement, the
# equivalence of the placed netlist with the patched RTL, the floorplan and scan check
# and the early sign-off run on the placed design.
.PHONY: rev4-equiv-place rev4-signoff-early

rev4-equiv-place: rev4-place
	@$(MAKE) $(REV4_FLAGS) equiv NETLIST=$(REV4_PNR_DIR)/place.v

rev4-signoff-early: rev4-place
	signoff run $(REV4_CONFIG) --early $(REV4_PNR_DIR)/place.def --out $(REV4_DIR)/signoff/early -j $(SIGNOFF_CORES)

rev4-ci: rev4-test-model rev4-signoff-function rev4-place rev4-equiv-place rev4-check-floorplan rev4-signoff-early

# SIGN-OFF PARTS
# The layout and its spare stage are built first. The sign-off command and the checks of
# the spare database then run side by side, and trial timing reads the sign-off run's
# timing last. Every layout file is taken as it stands (-o), so that no part rebuilds
# what another is reading.
REV4_SPARE_PNR_DIR := $(REV4_DIR)/spares/pnr
REV4_LAYOUT_FILES := $(REV4_SYNTH_NETLIST) $(addprefix $(REV4_PNR_DIR)/,floorplan.odb floorplan.def place.odb place.def \
	final.odb final.def final.gds final.png final.spef scan_chains.tsv clock_report.txt) \
	$(addprefix $(REV4_SPARE_PNR_DIR)/,final.odb final.def final.gds final.png final.spef scan_chains.tsv spare_map.tsv \
	plan.tsv)
REV4_FAILED := $(REV4_DIR)/signoff/run_failed
REV4_PART_FLAGS = $(REV4_FLAGS) $(addprefix -o ,$(REV4_LAYOUT_FILES))

.PHONY: rev4-layouts rev4-part-signoff rev4-part-checks rev4-release-trial

rev4-layouts:
	@$(MAKE) --no-print-directory rev4-route
	@$(MAKE) --no-print-directory rev4-spares

rev4-part-signoff:
	@$(MAKE) $(REV4_PART_FLAGS) signoff-run

rev4-part-checks:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(REV4_LAYOUT_FILES)) rev4-spares-checks

rev4-release-trial:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(REV4_LAYOUT_FILES)) rev4-spares-trial-timing

include eco/rev4_spares.mk
