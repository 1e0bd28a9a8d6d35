# REVISION 2
# The frozen sources are copied into the build folder and the patches of eco/ are applied
# there, so that rtl/ and the rest of the tree still build release 1.3.
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests models
ECO_SOURCES = $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc'))
ECO_RTL_FILES := $(addprefix $(ECO_TREE)/,$(sort $(wildcard rtl/*.sv)))
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/centaurus_te_eco.toml

# PATCH SUMS
# Every patch applies with no fuzz, so a hunk cannot land in look-alike code, and only
# with the SHA-256 committed for it, so a patch that was remade must have its sum renewed.
PATCH_SUMS := eco/patches.sha256

define check_patch_sums
for patch in $(1); do grep -q "  $$patch$$" $(PATCH_SUMS) \
	|| { echo "$(PATCH_SUMS) has no sum for $$patch" >&2; exit 1; }; done; \
grep -v '^#' $(PATCH_SUMS) | sha256sum --check --strict --quiet - \
	|| { echo "a patch differs from its sum in $(PATCH_SUMS)" >&2; exit 1; }
endef

.PHONY: eco-tree eco-synth eco-function

eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(PATCH_SUMS),$(ECO_COPIED))

$(ECO_TREE)/applied: $(ECO_TREE)/inputs.sha256
	@find $(ECO_TREE) -mindepth 1 -maxdepth 1 -not -name inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	@$(call check_patch_sums,$(ECO_PATCHES))
	@for patch in $(ECO_PATCHES); do \
		echo "patch: $$patch"; \
		patch -p1 -d $(ECO_TREE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@

# SYNTHESIS
# The patched RTL goes through the same script, libraries and constraints as release 1.3.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# The inner make keeps its own stamp of the patched sources.
eco-synth: $(ECO_TREE)/applied
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
		SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# FUNCTION
# The model's tests and the lock, design and bench checks of the revision 2
# configuration, and the saturation bench, for continuous integration.
.PHONY: eco-test-model eco-ci

eco-function: $(ECO_TREE)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff/function -j $(SIGNOFF_CORES)

eco-test-model: $(ECO_TREE)/applied
	python3 -m pytest -q -p no:cacheprovider $(ECO_TREE)/model

eco-ci: eco-test-model eco-function eco-saturation


ifneq ($(PNR_DIR),$(ECO_DIR)/pnr)
# ECO ON THE ROUTED BASE
# The plan compares the resynthesized netlist with release 1.3's routed database. The
# stages edit a copy of that database, place and repair the new cells, route the nets
# that changed and repair again in both modes.
ECO_PNR_DIR := $(ECO_DIR)/pnr

# Setup repair of the new cones on global routes aims this far past zero, in ps, for the
# detailed wires, which put the new paths 100 to 300 ps behind their placement estimate
# in run 49.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ECO_SETUP_MARGIN := 40
# The last repair on extracted wires aims this far past zero, in ps, in up to this many
# rounds, each routed again.
ECO_FINAL_MARGIN := 10
ECO_FINAL_ROUNDS := 3
ECO_WORDS = $(FLOW_WORDS) $(ECO_SETUP_MARGIN) $(ECO_FINAL_MARGIN) $(ECO_FINAL_ROUNDS)

ECO_BASE := $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/scan_chains.tsv $(PNR_DIR)/scan_flops.tsv \
	$(PNR_DIR)/clock_arrivals.tsv

.PHONY: eco-plan eco-place eco-route

define run_eco_stage
@mkdir -p $(ECO_PNR_DIR)
@echo "$(1): $(ECO_PNR_DIR)/$(1).log"
@$(subst PNR_DIR=$(PNR_DIR),PNR_DIR=$(ECO_PNR_DIR),$(FLOW_ENV)) BASE_DIR=$(PNR_DIR) ECO_PLAN=$(ECO_PNR_DIR)/plan.tsv \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FINAL_MARGIN=$(ECO_FINAL_MARGIN) ECO_FINAL_ROUNDS=$(ECO_FINAL_ROUNDS) \
	ECO_HOOK_FILES="$(ECO_HOOK_FILES)" $(PNR) flow/$(1).tcl > $(ECO_PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/$(1).log; exit 1; }
endef

eco-plan: $(ECO_PNR_DIR)/plan.tsv

$(ECO_PNR_DIR)/plan.sha256: $(PNR_DIR)/final.odb $(PNR_DIR)/clock_report.txt FORCE | eco-synth
	$(call content_stamp,$@,$(ECO_SYNTH_NETLIST) $(ECO_BASE) flow/eco_netlist.py $(KIT_FILES),plan)

# The plan is the same in every run, whatever the interpreter's hash seed; the seed is
# pinned as well, since run 52 found an order of a set in it that moved a new cell.
$(ECO_PNR_DIR)/plan.tsv: $(ECO_PNR_DIR)/plan.sha256
	PYTHONHASHSEED=0 $(PYTHON) flow/eco_netlist.py --netlist $(ECO_SYNTH_NETLIST) --def $(PNR_DIR)/final.def \
		--lef $(TECH_LEF) $(CELL_LEFS) --cell-lef $(filter-out $(MACRO_LEF),$(CELL_LEFS)) --lib $(SLOW_LIBS) \
		--chains $(PNR_DIR)/scan_chains.tsv --flops $(PNR_DIR)/scan_flops.tsv --arrivals $(PNR_DIR)/clock_arrivals.tsv \
		--plan $@.new \
		--chains-out $(ECO_PNR_DIR)/scan_chains.tsv --report $(ECO_PNR_DIR)/plan_report.txt
	@mv $@.new $@

eco-place: $(ECO_PNR_DIR)/eco_place.odb

$(ECO_PNR_DIR)/eco_place.sha256: $(ECO_PNR_DIR)/plan.tsv FORCE
	$(call content_stamp,$@,$(KIT_FILES) $(ECO_PNR_DIR)/plan.tsv $(PNR_DIR)/final.odb $(CONSTRAINT_FILES) \
		flow/revision2_place.tcl flow/revision2_base.tcl $(ECO_HOOK_FILES) $(TIMING_SCRIPTS),eco_place $(ECO_WORDS))

$(ECO_PNR_DIR)/eco_place.odb: $(ECO_PNR_DIR)/eco_place.sha256
	$(call run_eco_stage,revision2_place)

ECO_TIMING_FILES = $(KIT_FILES) $(CONSTRAINT_FILES) $(TIMING_SCRIPTS) flow/revision2_base.tcl $(ECO_HOOK_FILES)

$(ECO_PNR_DIR)/eco_route.sha256: $(ECO_PNR_DIR)/eco_place.odb FORCE
	$(call content_stamp,$@,$(ECO_PNR_DIR)/eco_place.odb $(ECO_TIMING_FILES) flow/revision2_route.tcl,eco_route $(ECO_WORDS))

$(ECO_PNR_DIR)/eco_route.odb: $(ECO_PNR_DIR)/eco_route.sha256
	$(call run_eco_stage,revision2_route)

$(ECO_PNR_DIR)/eco_shift.sha256: $(ECO_PNR_DIR)/eco_route.odb FORCE
	$(call content_stamp,$@,$(ECO_PNR_DIR)/eco_route.odb $(ECO_TIMING_FILES) flow/revision2_shift.tcl,eco_shift $(ECO_WORDS))

$(ECO_PNR_DIR)/eco_shift.odb: $(ECO_PNR_DIR)/eco_shift.sha256
	$(call run_eco_stage,revision2_shift)

$(ECO_PNR_DIR)/final.sha256: $(ECO_PNR_DIR)/eco_shift.odb FORCE
	$(call content_stamp,$@,$(ECO_PNR_DIR)/eco_shift.odb $(ECO_TIMING_FILES) flow/revision2_final.tcl,final $(ECO_WORDS))

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.sha256
	$(call run_eco_stage,revision2_final)

eco-route: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/gds.py
	@echo "gds: $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_PNR_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd empty="$(GDS_EMPTY_CELLS)" \
		-rd top=$(TOP) -rd out=$@ > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.odb flow/eco_picture.py
	@echo "picture: $@"
	@$(KLAYOUT_PYTHON) flow/eco_picture.py $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/changes.tsv $@ $(CELL_LEFS) \
		> $(ECO_PNR_DIR)/final_picture.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/final_picture.log; rm -f $@; exit 1; }

# SIGN-OFF OF REVISION 2
# The frozen table of the configuration is written by flow/eco_frozen.py from the
# change list of the ECO stage and committed; the build holds its own copy to it. A
# failed sign-off run is remembered and reported last, so that the checks still run.
.PHONY: eco-frozen-table eco-signoff eco-signoff-run

eco-frozen-table: $(ECO_PNR_DIR)/final.odb flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py --changes $(ECO_PNR_DIR)/changes.tsv --start $(PNR_DIR)/final.def \
		--out $(ECO_PNR_DIR)/frozen.toml
	@cmp -s $(ECO_PNR_DIR)/frozen.toml signoff/centaurus_te_eco_frozen.toml || { \
		echo "signoff/centaurus_te_eco_frozen.toml differs from the ECO's change list ($(ECO_PNR_DIR)/frozen.toml)" >&2; \
		exit 1; }

eco-signoff-run: eco-route eco-frozen-table
	@mkdir -p $(ECO_DIR)
	@rm -f $(ECO_DIR)/signoff_failed
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) || touch $(ECO_DIR)/signoff_failed

eco-signoff: eco-signoff-run
	$(MAKE) eco-checks
endif

include $(wildcard eco/bench.mk eco/checks.mk)
