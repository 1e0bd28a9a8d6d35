# RELEASE 2.1
# Spare groups on revision 2's routed database. The plan and the DEF edits work on the
# DEF as text, so every base line stays as revision 2 wrote it. Only the tie nets are
# routed, in a session that holds every other wire, and the final session reads the
# spliced DEF back for the database, the parasitics and the checks.
SPARE_DIR := $(BUILD)/spares
SPARE_PNR_DIR := $(SPARE_DIR)/pnr
SPARE_CONFIG := signoff/centaurus_te_spares.toml
SPARE_FROZEN := signoff/centaurus_te_spares_frozen.toml

# BASE
# Another layout takes the stage in an inner make that sets these. A base without a
# change list leaves SPARE_CHANGES empty, and the plan then reads no cone counts. The
# names go into the headers of the plan and the spare map.
SPARE_BASE_DIR ?= $(ECO_DIR)/pnr
SPARE_BASE_DEF := $(SPARE_BASE_DIR)/final.def
SPARE_CHANGES ?= $(SPARE_BASE_DIR)/changes.tsv
SPARE_BASE_NAME ?=
SPARE_STAGE_NAME ?=
SPARE_DESIGN ?= $(ECO_DESIGN)
SPARE_TREE ?= $(ECO_TREE)
SPARE_RTL_FILES ?= $(ECO_RTL_FILES)
SPARE_SYNTH ?= eco-synth
SPARE_SYNTH_DIR ?= $(ECO_SYNTH_DIR)
SPARE_PLAN_OPTIONS = $(addprefix --changes ,$(SPARE_CHANGES))$(if $(SPARE_BASE_NAME), --base-name "$(SPARE_BASE_NAME)")
SPARE_MAP_OPTIONS = $(if $(SPARE_STAGE_NAME), --stage "$(SPARE_STAGE_NAME)")
SPARE_LEFS := $(TECH_LEF) $(CELL_LEFS)
SPARE_THREADS := 4
# Floorplan regions that each get a group ahead of the cover: te_regs, the clock unit
# and the funnel and export strip.
SPARE_AREAS := register_block clock_root east_strip
# Names of the stage's objects, for the routing session and the checks.
SPARE_NAMES := SPARE_PATTERN="spare_g*" SPARE_FILL_PATTERN="spare_fill*" TIE_PATTERN="spare_g*_tie_lo"
# Tie nets are routed on M2 to M4, and each stays within this many um of its group.
SPARE_TIE_TOP_LAYER := M4
SPARE_WINDOW := 4
SPARE_ROUTE_ITERATIONS := 8
SPARE_WORDS = $(PNR) $(PNR_VERSION) $(SPARE_THREADS) $(SPARE_NAMES) $(MIN_ROUTING_LAYER) $(SPARE_TIE_TOP_LAYER) \
	$(SPARE_WINDOW) $(SPARE_ROUTE_ITERATIONS)

.PHONY: spares spares-plan spares-route spares-frozen-table

ifneq ($(PNR_DIR),$(SPARE_PNR_DIR))
spares-plan: $(SPARE_PNR_DIR)/plan.tsv

$(SPARE_PNR_DIR)/plan.sha256: FORCE | $(SPARE_BASE_DIR)/final.odb
	$(call content_stamp,$@,$(SPARE_BASE_DEF) $(SPARE_CHANGES) flow/spare_plan.py flow/settings.mk \
		$(SPARE_LEFS),plan $(SPARE_AREAS))

$(SPARE_PNR_DIR)/plan.tsv: $(SPARE_PNR_DIR)/plan.sha256
	$(PYTHON) flow/spare_plan.py --def $(SPARE_BASE_DEF) --lef $(SPARE_LEFS) --settings flow/settings.mk \
		$(SPARE_PLAN_OPTIONS) --areas $(SPARE_AREAS) --plan $@.new --report $(SPARE_PNR_DIR)/plan_report.txt
	@mv $@.new $@

$(SPARE_PNR_DIR)/patched.def: $(SPARE_PNR_DIR)/plan.tsv flow/spare_def.py
	$(PYTHON) flow/spare_def.py apply --plan $< --lef $(CELL_LEFS) --base $(SPARE_BASE_DEF) --out $@.new
	@mv $@.new $@

# TIE NETS
$(SPARE_PNR_DIR)/route.sha256: $(SPARE_PNR_DIR)/patched.def FORCE
	$(call content_stamp,$@,$(SPARE_PNR_DIR)/patched.def flow/spare_route.tcl $(SPARE_LEFS),route $(SPARE_WORDS))

$(SPARE_PNR_DIR)/route.def: $(SPARE_PNR_DIR)/route.sha256
	@echo "spare route: $(SPARE_PNR_DIR)/spare_route.log"
	@LEF_FILES="$(SPARE_LEFS)" DEF_IN=$(SPARE_PNR_DIR)/patched.def DEF_OUT=$@.new DRC_REPORT=$(SPARE_PNR_DIR)/route_drc.rpt \
		$(SPARE_NAMES) WINDOW=$(SPARE_WINDOW) THREADS=$(SPARE_THREADS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
		TIE_TOP_LAYER=$(SPARE_TIE_TOP_LAYER) ROUTE_ITERATIONS=$(SPARE_ROUTE_ITERATIONS) \
		$(PNR) flow/spare_route.tcl > $(SPARE_PNR_DIR)/spare_route.log 2>&1 \
		|| { tail -n 20 $(SPARE_PNR_DIR)/spare_route.log; exit 1; }
	@mv $@.new $@

$(SPARE_PNR_DIR)/spliced.def: $(SPARE_PNR_DIR)/route.def flow/spare_def.py
	$(PYTHON) flow/spare_def.py splice --plan $(SPARE_PNR_DIR)/plan.tsv --lef $(CELL_LEFS) \
		--base $(SPARE_PNR_DIR)/patched.def --routed $< --out $@.new
	@mv $@.new $@

# FINAL DATABASE
$(SPARE_PNR_DIR)/final.sha256: $(SPARE_PNR_DIR)/spliced.def FORCE
	$(call content_stamp,$@,$(SPARE_PNR_DIR)/spliced.def flow/spare_final.tcl flow/spare_drc.tcl flow/spare_def.py \
		$(KIT_FILES) $(CONSTRAINT_FILES) $(TIMING_SCRIPTS) flow/corners.tcl,final $(SPARE_WORDS))

$(SPARE_PNR_DIR)/final.odb: $(SPARE_PNR_DIR)/final.sha256
	@echo "spare final: $(SPARE_PNR_DIR)/spare_final.log"
	@$(subst PNR_DIR=$(PNR_DIR),PNR_DIR=$(SPARE_PNR_DIR),$(FLOW_ENV)) THREADS=$(SPARE_THREADS) $(SPARE_NAMES) \
		$(PNR) flow/spare_final.tcl > $(SPARE_PNR_DIR)/spare_final.log 2>&1 \
		|| { tail -n 30 $(SPARE_PNR_DIR)/spare_final.log; exit 1; }
	$(PYTHON) flow/spare_def.py held --plan $(SPARE_PNR_DIR)/plan.tsv --base $(SPARE_BASE_DEF) \
		--new $(SPARE_PNR_DIR)/final.def > $(SPARE_PNR_DIR)/held.txt; status=$$?; cat $(SPARE_PNR_DIR)/held.txt; \
		exit $$status
	@LEF_FILES="$(SPARE_LEFS)" DEF_FILE=$(SPARE_BASE_DEF) THREADS=$(SPARE_THREADS) DRC_REPORT=$(SPARE_PNR_DIR)/base_drc.rpt \
		$(PNR) flow/spare_drc.tcl > $(SPARE_PNR_DIR)/base_drc.log 2>&1 || { tail -n 20 $(SPARE_PNR_DIR)/base_drc.log; exit 1; }
	$(PYTHON) flow/spare_def.py markers --base $(SPARE_PNR_DIR)/base_drc.rpt --new $(SPARE_PNR_DIR)/final_drc.rpt \
		> $(SPARE_PNR_DIR)/markers.txt; status=$$?; cat $(SPARE_PNR_DIR)/markers.txt; exit $$status
	cp $(SPARE_BASE_DIR)/scan_chains.tsv $(SPARE_PNR_DIR)/scan_chains.tsv
	$(PYTHON) flow/spare_def.py map --plan $(SPARE_PNR_DIR)/plan.tsv --out $(SPARE_PNR_DIR)/spare_map.tsv$(SPARE_MAP_OPTIONS)

$(SPARE_PNR_DIR)/final.def $(SPARE_PNR_DIR)/final.spef $(SPARE_PNR_DIR)/scan_chains.tsv \
	$(SPARE_PNR_DIR)/spare_map.tsv: $(SPARE_PNR_DIR)/final.odb

$(SPARE_PNR_DIR)/final.gds: $(SPARE_PNR_DIR)/final.odb flow/gds.py
	@echo "gds: $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(SPARE_PNR_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd empty="$(GDS_EMPTY_CELLS)" \
		-rd top=$(TOP) -rd out=$@ > $(SPARE_PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(SPARE_PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(SPARE_PNR_DIR)/final.png: $(SPARE_PNR_DIR)/final.odb flow/spare_picture.py
	@echo "picture: $@"
	@$(KLAYOUT_PYTHON) flow/spare_picture.py $(SPARE_PNR_DIR)/final.def $(SPARE_PNR_DIR)/spare_map.tsv $@ $(CELL_LEFS) \
		> $(SPARE_PNR_DIR)/final_picture.log 2>&1 || { tail -n 20 $(SPARE_PNR_DIR)/final_picture.log; rm -f $@; exit 1; }

spares-route: $(SPARE_PNR_DIR)/final.odb $(SPARE_PNR_DIR)/final.gds $(SPARE_PNR_DIR)/final.png
spares: spares-route

# FROZEN TABLE
# The table is written from the plan and committed, and the build's copy must equal it.
spares-frozen-table: $(SPARE_PNR_DIR)/plan.tsv flow/spare_def.py
	$(PYTHON) flow/spare_def.py frozen --plan $< --lef $(CELL_LEFS) --start $(SPARE_BASE_DEF) \
		--out $(SPARE_PNR_DIR)/frozen.toml
	@cmp -s $(SPARE_PNR_DIR)/frozen.toml $(SPARE_FROZEN) || { \
		echo "$(SPARE_FROZEN) differs from the spare plan ($(SPARE_PNR_DIR)/frozen.toml)" >&2; exit 1; }
endif

# SIGN-OFF OF RELEASE 2.1
# A failed sign-off run is remembered and reported last, so that the checks still run.
.PHONY: spares-signoff spares-signoff-run spares-checks spares-own-checks spares-inner-checks \
	spares-check-floorplan spares-clock-report spares-handoff-checks

SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_HANDOFF_DIR := $(SPARE_DIR)/handoff
SPARE_SIGNOFF_DIR := $(BUILD)/signoff/$(basename $(notdir $(SPARE_CONFIG)))
SPARE_DATABASE = $(addprefix $(SPARE_PNR_DIR)/,final.odb final.def final.gds final.spef scan_chains.tsv spare_map.tsv)
SPARE_STAMP := $(SPARE_CHECKS_DIR)/database.sha256

# Release 1.3's own checks, hand-off views and analyses run again on the spare database in
# an inner make, as for revision 2, with the spare map for the scan checks.
SPARE_CHECK_FLAGS = --no-print-directory $(addprefix -o ,$(SPARE_DATABASE)) \
	PNR_DIR=$(SPARE_PNR_DIR) CHECKS_DIR=$(SPARE_CHECKS_DIR) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) \
	HANDOFF_SCAN_DIR=$(SPARE_CHECKS_DIR)/handoff_scan ANALYSIS_DIR=$(SPARE_DIR)/analysis \
	TRIAL_DIR=$(SPARE_DIR)/trial_timing TRIAL_TOP_DIR=$(SPARE_DIR)/trial_top \
	SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) SIGNOFF_TIMING_DIR=$(SPARE_SIGNOFF_DIR)/timing/func \
	DESIGN_FILE=$(SPARE_DESIGN) BENCH_DIR=$(SPARE_TREE)/tb RTL_FILES="$(SPARE_RTL_FILES)" \
	EQUIV_DIR=$(SPARE_DIR)/equiv/handoff EQUIV_HINTS=$(SPARE_SYNTH_DIR)/stages SPARE_MAP=$(SPARE_PNR_DIR)/spare_map.tsv

ifeq ($(PNR_DIR),$(SPARE_PNR_DIR))
# INNER MAKE
$(CHECKS_DEF) $(CHECKS_CHAINS) $(HANDOFF_DIR)/scan_chains.txt: $(SPARE_STAMP)

$(HANDOFF_DIR)/spare_map.tsv: $(SPARE_STAMP)
	cp $(SPARE_PNR_DIR)/spare_map.tsv $@

handoff: $(HANDOFF_DIR)/spare_map.tsv
else

$(SPARE_STAMP): FORCE
	@for file in $(SPARE_DATABASE); do \
		[ -s $$file ] || { echo "$$file is missing, so the spare stage must run first" >&2; exit 1; }; done
	$(call content_stamp,$@,$(SPARE_DATABASE),$(SPARE_PNR_DIR))

spares-signoff-run: spares-route spares-frozen-table
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/signoff_failed
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) || touch $(SPARE_DIR)/signoff_failed

spares-signoff: spares-signoff-run
	$(MAKE) spares-checks
	@if [ -e $(SPARE_DIR)/signoff_failed ]; then echo "the sign-off run of release 2.1 failed" >&2; exit 1; fi

# OWN CHECKS
spares-checks: spares-own-checks spares-handoff-checks

spares-own-checks: spares-inner-checks spares-check-floorplan spares-clock-report

spares-inner-checks: $(SPARE_STAMP) $(SPARE_TREE)/applied
	$(MAKE) $(SPARE_CHECK_FLAGS) $(ECO_OWN_CHECKS)

# The floorplan check reads the floorplan of the build's own layout (release 1.3's for
# release 2.1) for the starting utilization, and leaves the cells that stand unchanged in
# the base database unjudged.
spares-check-floorplan: $(SPARE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
		--floorplan $(BUILD)/pnr/floorplan.def --placed $(SPARE_PNR_DIR)/final.def --settings flow/settings.mk \
		--base $(SPARE_BASE_DEF) --spares $(SPARE_PNR_DIR)/spare_map.tsv > $(SPARE_CHECKS_DIR)/floorplan.txt; \
		status=$$?; cat $(SPARE_CHECKS_DIR)/floorplan.txt; exit $$status

spares-clock-report: $(SPARE_CHECKS_DIR)/clock/clock_report.txt

$(SPARE_CHECKS_DIR)/clock/clock_report.txt: $(SPARE_STAMP) scripts/clock_report.py scripts/clock_report.tcl \
		scripts/clock_arrivals.tcl $(FUNC_SDC) $(SPARE_PNR_DIR)/spare_map.tsv
	@echo "clock report: $@"
	@$(PYTHON) scripts/clock_report.py --def $(SPARE_PNR_DIR)/final.def --sdc $(FUNC_SDC) --lef $(TECH_LEF) $(CELL_LEFS) \
		--lib $(SLOW_LIBS) $(MACRO_LIB) --platform $(PLATFORM_DIR) --parasitics extracted \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --openroad $(OPENROAD) --spares $(SPARE_PNR_DIR)/spare_map.tsv \
		--out $(dir $@) || { rm -f $@; exit 1; }

# HAND-OFF
spares-handoff-checks: $(SPARE_STAMP) $(SPARE_SYNTH)
	$(MAKE) $(SPARE_CHECK_FLAGS) $(ECO_HANDOFF_CHECKS)

# The analyses that read the sign-off run need the run of the release 2.1 configuration.
$(addprefix spares-,$(ECO_ANALYSIS)): spares-%: $(SPARE_STAMP)
	$(MAKE) $(SPARE_CHECK_FLAGS) $*
endif
