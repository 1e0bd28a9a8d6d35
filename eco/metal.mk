# RELEASE 3.0
# Revision 3 on release 2.1's routed database, in metal and via layers only. The plan
# maps the change onto spares and base nets, the DEF edits work on the DEF as text, and
# only the changed nets are routed, in a session that holds every other wire. No cell is
# added, removed, moved or resized.
REV3_PNR_DIR := $(REV3_DIR)/pnr
REV3_BASE_DEF := $(SPARE_PNR_DIR)/final.def
REV3_LEFS := $(TECH_LEF) $(CELL_LEFS)
REV3_THREADS := 4
REV3_NAMES := SPARE_PATTERN="spare_g*" SPARE_FILL_PATTERN="spare_fill*" TIE_PATTERN="spare_g*_tie_lo"
# The changed nets are routed from M2 up to the lowest top layer of this list with which
# the session closes, each within WINDOW um of its pins' cells.
REV3_TOP_LAYERS := M3 M4 M5 M6
REV3_WINDOW := 8
REV3_ROUTE_ITERATIONS := 32
REV3_ROUNDS := 6
REV3_WORDS = $(PNR) $(PNR_VERSION) $(REV3_THREADS) $(REV3_NAMES) $(MIN_ROUTING_LAYER) $(REV3_TOP_LAYERS) \
	$(REV3_WINDOW) $(REV3_ROUTE_ITERATIONS)
REV3_USED = $(shell awk -F'\t' '$$1 == "spare" {print $$2}' $(REV3_PNR_DIR)/plan.tsv 2>/dev/null)

.PHONY: rev3-plan rev3-route rev3-frozen-table

ifneq ($(PNR_DIR),$(REV3_PNR_DIR))
rev3-plan: $(REV3_PNR_DIR)/plan.tsv

$(REV3_PNR_DIR)/plan.sha256: FORCE | $(SPARE_PNR_DIR)/final.odb
	$(call content_stamp,$@,$(REV3_BASE_DEF) $(SPARE_PNR_DIR)/spare_map.tsv flow/rev3_plan.py flow/spare_plan.py \
		$(REV3_LEFS) $(SLOW_LIBS),plan)

$(REV3_PNR_DIR)/plan.tsv: $(REV3_PNR_DIR)/plan.sha256
	$(PYTHON) flow/rev3_plan.py --def $(REV3_BASE_DEF) --lef $(REV3_LEFS) --lib $(SLOW_LIBS) \
		--spares $(SPARE_PNR_DIR)/spare_map.tsv --plan $@.new --report $(REV3_PNR_DIR)/plan_report.txt
	@mv $@.new $@

$(REV3_PNR_DIR)/patched.def: $(REV3_PNR_DIR)/plan.tsv flow/rev3_def.py flow/spare_def.py
	$(PYTHON) flow/rev3_def.py apply --plan $< --base $(REV3_BASE_DEF) --out $@.new
	$(PYTHON) flow/rev3_def.py changed --plan $< --out $(REV3_PNR_DIR)/changed_nets.txt
	@mv $@.new $@

$(REV3_PNR_DIR)/changed_nets.txt: $(REV3_PNR_DIR)/patched.def

# CHANGED NETS
# Each top layer is tried in turn, in rounds that feed the whole design's new markers
# back as blockages, and the first round with none gives the wiring.
$(REV3_PNR_DIR)/route.sha256: $(REV3_PNR_DIR)/patched.def FORCE
	$(call content_stamp,$@,$(REV3_PNR_DIR)/patched.def flow/rev3_route.tcl flow/rev3_route.py flow/spare_drc.tcl \
		$(SPARE_PNR_DIR)/final_drc.rpt $(REV3_LEFS),route $(REV3_WORDS) $(REV3_ROUNDS))

$(REV3_PNR_DIR)/route.def: $(REV3_PNR_DIR)/route.sha256
	@rm -f $(REV3_PNR_DIR)/route_layer.txt $@
	cd $(REV3_PNR_DIR) && rm -f route_M*.def trial_M*.def
	$(PYTHON) flow/rev3_route.py --router "$(PNR)" --dir $(REV3_PNR_DIR) --lef $(REV3_LEFS) \
		--base-markers $(SPARE_PNR_DIR)/final_drc.rpt --base-def $(REV3_BASE_DEF) --top-layers $(REV3_TOP_LAYERS) --rounds $(REV3_ROUNDS) \
		--window $(REV3_WINDOW) --iterations $(REV3_ROUTE_ITERATIONS) --threads $(REV3_THREADS) \
		--min-layer $(MIN_ROUTING_LAYER)

$(REV3_PNR_DIR)/spliced.def: $(REV3_PNR_DIR)/route.def flow/rev3_def.py
	$(PYTHON) flow/rev3_def.py splice --plan $(REV3_PNR_DIR)/plan.tsv --base $(REV3_PNR_DIR)/patched.def \
		--routed $< --out $@.new
	@mv $@.new $@

# FINAL DATABASE
# The base's markers are those of release 2.1's final session.
$(REV3_PNR_DIR)/final.sha256: $(REV3_PNR_DIR)/spliced.def FORCE
	$(call content_stamp,$@,$(REV3_PNR_DIR)/spliced.def flow/rev3_final.tcl flow/rev3_def.py flow/spare_def.py \
		$(KIT_FILES) $(CONSTRAINT_FILES) $(TIMING_SCRIPTS) flow/corners.tcl,final $(REV3_WORDS))

$(REV3_PNR_DIR)/final.odb: $(REV3_PNR_DIR)/final.sha256
	@echo "revision 3 final: $(REV3_PNR_DIR)/rev3_final.log"
	@$(subst PNR_DIR=$(PNR_DIR),PNR_DIR=$(REV3_PNR_DIR),$(FLOW_ENV)) THREADS=$(REV3_THREADS) $(REV3_NAMES) \
		USED_SPARES="$(REV3_USED)" $(PNR) flow/rev3_final.tcl > $(REV3_PNR_DIR)/rev3_final.log 2>&1 \
		|| { tail -n 30 $(REV3_PNR_DIR)/rev3_final.log; exit 1; }
	$(PYTHON) flow/rev3_def.py held --plan $(REV3_PNR_DIR)/plan.tsv --base $(REV3_BASE_DEF) \
		--new $(REV3_PNR_DIR)/final.def > $(REV3_PNR_DIR)/held.txt; status=$$?; cat $(REV3_PNR_DIR)/held.txt; \
		exit $$status
	$(PYTHON) flow/rev3_def.py markers --base $(SPARE_PNR_DIR)/final_drc.rpt --new $(REV3_PNR_DIR)/final_drc.rpt \
		> $(REV3_PNR_DIR)/markers.txt; status=$$?; cat $(REV3_PNR_DIR)/markers.txt; exit $$status
	$(PYTHON) flow/rev3_def.py landing --plan $(REV3_PNR_DIR)/plan.tsv --base $(REV3_BASE_DEF) \
		--new $(REV3_PNR_DIR)/final.def > $(REV3_PNR_DIR)/landing.txt; status=$$?; cat $(REV3_PNR_DIR)/landing.txt; \
		exit $$status
	cp $(SPARE_PNR_DIR)/scan_chains.tsv $(REV3_PNR_DIR)/scan_chains.tsv
	$(PYTHON) flow/rev3_def.py map --plan $(REV3_PNR_DIR)/plan.tsv --spares $(SPARE_PNR_DIR)/spare_map.tsv \
		--out $(REV3_PNR_DIR)/spare_map.tsv

$(REV3_PNR_DIR)/final.def $(REV3_PNR_DIR)/final.spef $(REV3_PNR_DIR)/scan_chains.tsv \
	$(REV3_PNR_DIR)/spare_map.tsv: $(REV3_PNR_DIR)/final.odb

$(REV3_PNR_DIR)/final.gds: $(REV3_PNR_DIR)/final.odb flow/gds.py
	@echo "gds: $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(REV3_PNR_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd empty="$(GDS_EMPTY_CELLS)" \
		-rd top=$(TOP) -rd out=$@ > $(REV3_PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(REV3_PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(REV3_PNR_DIR)/final.png: $(REV3_PNR_DIR)/final.odb flow/rev3_picture.py
	@echo "picture: $@"
	@$(KLAYOUT_PYTHON) flow/rev3_picture.py $(REV3_PNR_DIR)/final.def $(REV3_PNR_DIR)/spare_map.tsv \
		$(REV3_PNR_DIR)/changed_nets.txt $@ $(CELL_LEFS) \
		> $(REV3_PNR_DIR)/final_picture.log 2>&1 || { tail -n 20 $(REV3_PNR_DIR)/final_picture.log; rm -f $@; exit 1; }

rev3-route: $(REV3_PNR_DIR)/final.odb $(REV3_PNR_DIR)/final.gds $(REV3_PNR_DIR)/final.png

# The frozen table is part of the revision 3 configuration. Its goal on rerouted nets
# must equal the plan's count of changed nets, and no held layer may carry their wiring,
# old or new.
rev3-frozen-table: $(REV3_PNR_DIR)/plan.tsv $(REV3_PNR_DIR)/final.def
	$(PYTHON) flow/rev3_def.py layers --plan $< --base $(REV3_BASE_DEF) --new $(REV3_PNR_DIR)/final.def \
		--config $(REV3_CONFIG)
	@planned=$$(awk -F'\t' '$$1 == "net"' $< | wc -l); \
	goal=$$(awk '/figure = "nets_rerouted"/ {getline; print $$3}' $(REV3_CONFIG)); \
	if [ "$$planned" != "$$goal" ]; then \
		echo "$(REV3_CONFIG) allows $$goal rerouted nets, the plan changes $$planned" >&2; exit 1; fi; \
	echo "nets_rerouted goal $$goal equals the plan's changed nets"
endif

# SIGN-OFF OF RELEASE 3.0
# A failed sign-off run is remembered and reported last, so that the checks still run.
.PHONY: rev3-signoff rev3-signoff-run rev3-checks rev3-own-checks rev3-inner-checks \
	rev3-check-floorplan rev3-clock-report rev3-handoff-checks

REV3_CHECKS_DIR := $(REV3_DIR)/checks
REV3_HANDOFF_DIR := $(REV3_DIR)/handoff
REV3_SIGNOFF_DIR := $(BUILD)/signoff/$(basename $(notdir $(REV3_CONFIG)))
REV3_DATABASE = $(addprefix $(REV3_PNR_DIR)/,final.odb final.def final.gds final.spef scan_chains.tsv spare_map.tsv)
REV3_STAMP := $(REV3_CHECKS_DIR)/database.sha256

# Release 1.3's own checks, hand-off views and analyses run again on the revision 3
# database in an inner make, as for release 2.1, with revision 3's tree and spare map.
REV3_CHECK_FLAGS = --no-print-directory $(addprefix -o ,$(REV3_DATABASE)) \
	PNR_DIR=$(REV3_PNR_DIR) CHECKS_DIR=$(REV3_CHECKS_DIR) HANDOFF_DIR=$(REV3_HANDOFF_DIR) \
	HANDOFF_SCAN_DIR=$(REV3_CHECKS_DIR)/handoff_scan ANALYSIS_DIR=$(REV3_DIR)/analysis \
	TRIAL_DIR=$(REV3_DIR)/trial_timing TRIAL_TOP_DIR=$(REV3_DIR)/trial_top \
	SIGNOFF_DIR=$(REV3_SIGNOFF_DIR) SIGNOFF_TIMING_DIR=$(REV3_SIGNOFF_DIR)/timing/func \
	DESIGN_FILE=$(REV3_DESIGN) BENCH_DIR=$(REV3_TREE)/tb RTL_FILES="$(REV3_RTL_FILES)" \
	EQUIV_DIR=$(REV3_DIR)/equiv/handoff EQUIV_HINTS=$(REV3_SYNTH_DIR)/stages SPARE_MAP=$(REV3_PNR_DIR)/spare_map.tsv

ifeq ($(PNR_DIR),$(REV3_PNR_DIR))
# INNER MAKE
$(CHECKS_DEF) $(CHECKS_CHAINS) $(HANDOFF_DIR)/scan_chains.txt: $(REV3_STAMP)

$(HANDOFF_DIR)/spare_map.tsv: $(REV3_STAMP)
	cp $(REV3_PNR_DIR)/spare_map.tsv $@

handoff: $(HANDOFF_DIR)/spare_map.tsv
else

$(REV3_STAMP): FORCE
	@for file in $(REV3_DATABASE); do \
		[ -s $$file ] || { echo "$$file is missing, so the revision 3 stage must run first" >&2; exit 1; }; done
	$(call content_stamp,$@,$(REV3_DATABASE),$(REV3_PNR_DIR))

rev3-signoff-run: rev3-route rev3-frozen-table
	@mkdir -p $(REV3_DIR)
	@rm -f $(REV3_DIR)/signoff_failed
	signoff run $(REV3_CONFIG) -j $(SIGNOFF_CORES) || touch $(REV3_DIR)/signoff_failed

rev3-signoff: rev3-signoff-run
	$(MAKE) rev3-checks
	@if [ -e $(REV3_DIR)/signoff_failed ]; then echo "the sign-off run of release 3.0 failed" >&2; exit 1; fi

# OWN CHECKS
rev3-checks: rev3-own-checks rev3-handoff-checks

rev3-own-checks: rev3-inner-checks rev3-check-floorplan rev3-clock-report

rev3-inner-checks: $(REV3_STAMP) $(REV3_TREE)/applied
	$(MAKE) $(REV3_CHECK_FLAGS) $(ECO_OWN_CHECKS)

# The floorplan check reads release 1.3's floorplan for the starting utilization, and
# leaves the cells that stand unchanged in revision 2's database unjudged. It takes the
# used spares from revision 3's map.
rev3-check-floorplan: $(REV3_STAMP)
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
		--floorplan $(BUILD)/pnr/floorplan.def --placed $(REV3_PNR_DIR)/final.def --settings flow/settings.mk \
		--base $(SPARE_BASE_DEF) --spares $(REV3_PNR_DIR)/spare_map.tsv > $(REV3_CHECKS_DIR)/floorplan.txt; \
		status=$$?; cat $(REV3_CHECKS_DIR)/floorplan.txt; exit $$status

rev3-clock-report: $(REV3_CHECKS_DIR)/clock/clock_report.txt

$(REV3_CHECKS_DIR)/clock/clock_report.txt: $(REV3_STAMP) scripts/clock_report.py scripts/clock_report.tcl \
		scripts/clock_arrivals.tcl $(FUNC_SDC) $(REV3_PNR_DIR)/spare_map.tsv
	@echo "clock report: $@"
	@$(PYTHON) scripts/clock_report.py --def $(REV3_PNR_DIR)/final.def --sdc $(FUNC_SDC) --lef $(TECH_LEF) $(CELL_LEFS) \
		--lib $(SLOW_LIBS) $(MACRO_LIB) --platform $(PLATFORM_DIR) --parasitics extracted \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --openroad $(OPENROAD) --spares $(REV3_PNR_DIR)/spare_map.tsv \
		--out $(dir $@) || { rm -f $@; exit 1; }

# HAND-OFF
rev3-handoff-checks: $(REV3_STAMP) rev3-synth
	$(MAKE) $(REV3_CHECK_FLAGS) $(ECO_HANDOFF_CHECKS)

# The analyses that read the sign-off run need the run of the release 2.1 configuration.
$(addprefix rev3-,$(ECO_ANALYSIS)): rev3-%: $(REV3_STAMP)
	$(MAKE) $(REV3_CHECK_FLAGS) $*
endif

# CHANGED-NET PATHS
# The worst setup and hold path through each changed net at SS and FF, from the hand-off
# views of revision 3, and the same start and end points on release 2.1's views.
REV3_PATHS_DIR := $(REV3_DIR)/analysis
.PHONY: rev3-changed-paths

rev3-changed-paths: $(REV3_PATHS_DIR)/changed_paths.txt

$(REV3_PATHS_DIR)/changed_paths.txt: $(foreach corner,SS FF,$(REV3_PATHS_DIR)/new_$(corner).txt $(REV3_PATHS_DIR)/old_$(corner).txt) \
		scripts/changed_paths.py
	$(PYTHON) scripts/changed_paths.py --new $(REV3_PATHS_DIR)/new_SS.txt $(REV3_PATHS_DIR)/new_FF.txt \
		--old $(REV3_PATHS_DIR)/old_SS.txt $(REV3_PATHS_DIR)/old_FF.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(REV3_PATHS_DIR)/new_%.txt: $(REV3_HANDOFF_DIR)/$(TOP).v $(REV3_HANDOFF_DIR)/$(TOP)_%.spef $(FUNC_SDC) \
		scripts/changed_paths.tcl $(REV3_PNR_DIR)/changed_nets.txt
	@mkdir -p $(REV3_PATHS_DIR)
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(REV3_HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(REV3_HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(FUNC_SDC) TOP=$(TOP) NETS=$(REV3_PNR_DIR)/changed_nets.txt $(STA) -exit -no_init scripts/changed_paths.tcl \
		> $(REV3_PATHS_DIR)/new_$*.log 2>&1 || { tail -n 5 $(REV3_PATHS_DIR)/new_$*.log; exit 1; }
	@grep '^PATH ' $(REV3_PATHS_DIR)/new_$*.log > $@

$(REV3_PATHS_DIR)/old_%.txt: $(REV3_PATHS_DIR)/new_%.txt $(SPARE_HANDOFF_DIR)/$(TOP).v $(SPARE_HANDOFF_DIR)/$(TOP)_%.spef
	$(PYTHON) scripts/changed_paths.py --new $< --old $< --pairs $(REV3_PATHS_DIR)/pairs_$*.txt
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(SPARE_HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(SPARE_HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(FUNC_SDC) TOP=$(TOP) NETS=$(REV3_PNR_DIR)/changed_nets.txt PAIRS=$(REV3_PATHS_DIR)/pairs_$*.txt \
		$(STA) -exit -no_init scripts/changed_paths.tcl > $(REV3_PATHS_DIR)/old_$*.log 2>&1 \
		|| { tail -n 5 $(REV3_PATHS_DIR)/old_$*.log; exit 1; }
	@grep '^PATH ' $(REV3_PATHS_DIR)/old_$*.log > $@

# The four lost_count[n][8] paths into read data bit 8, which the change must leave as
# they were: the same points on both releases, at SS and FF.
.PHONY: rev3-lost-paths
rev3-lost-paths: $(REV3_PATHS_DIR)/lost_paths.txt

$(REV3_PATHS_DIR)/lost_paths.txt: $(foreach corner,SS FF,$(foreach release,rev3 spares,$(REV3_PATHS_DIR)/lost_$(release)_$(corner).txt))
	$(PYTHON) scripts/changed_paths.py --new $(REV3_PATHS_DIR)/lost_rev3_SS.txt $(REV3_PATHS_DIR)/lost_rev3_FF.txt \
		--old $(REV3_PATHS_DIR)/lost_spares_SS.txt $(REV3_PATHS_DIR)/lost_spares_FF.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(REV3_PATHS_DIR)/lost_rev3_%.txt: $(REV3_HANDOFF_DIR)/$(TOP).v $(REV3_HANDOFF_DIR)/$(TOP)_%.spef eco/rev3_lost_paths.txt \
		scripts/changed_paths.tcl
	@mkdir -p $(REV3_PATHS_DIR)
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(REV3_HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(REV3_HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(FUNC_SDC) TOP=$(TOP) NETS=eco/rev3_lost_paths.txt PAIRS=eco/rev3_lost_paths.txt \
		$(STA) -exit -no_init scripts/changed_paths.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	@grep '^PATH ' $(basename $@).log > $@

$(REV3_PATHS_DIR)/lost_spares_%.txt: $(SPARE_HANDOFF_DIR)/$(TOP).v $(SPARE_HANDOFF_DIR)/$(TOP)_%.spef eco/rev3_lost_paths.txt \
		scripts/changed_paths.tcl
	@mkdir -p $(REV3_PATHS_DIR)
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(SPARE_HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(SPARE_HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(FUNC_SDC) TOP=$(TOP) NETS=eco/rev3_lost_paths.txt PAIRS=eco/rev3_lost_paths.txt \
		$(STA) -exit -no_init scripts/changed_paths.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	@grep '^PATH ' $(basename $@).log > $@
