# REVISION 2 CHECKS
# Release 1.3's own checks, hand-off views and analyses run again on the ECO database in
# an inner make, with every output folder under build/eco. The inner make gets -o for
# the database files, because release 1.3's rules for them would run its last stages in
# the ECO folder. The files taken from the database then follow a content stamp of it.
ECO_PNR_DIR ?= $(ECO_DIR)/pnr
ECO_BASE_PNR_DIR ?= $(BUILD)/pnr
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_ANALYSIS_DIR := $(ECO_DIR)/analysis
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))
ECO_DATABASE = $(addprefix $(ECO_PNR_DIR)/,final.odb final.def final.gds final.spef scan_chains.tsv)
ECO_STAMP := $(ECO_CHECKS_DIR)/database.sha256

ECO_CHECK_FLAGS = --no-print-directory $(addprefix -o ,$(ECO_DATABASE)) \
	PNR_DIR=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_SCAN_DIR=$(ECO_CHECKS_DIR)/handoff_scan ANALYSIS_DIR=$(ECO_ANALYSIS_DIR) \
	TRIAL_DIR=$(ECO_DIR)/trial_timing TRIAL_TOP_DIR=$(ECO_DIR)/trial_top \
	SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) SIGNOFF_TIMING_DIR=$(ECO_SIGNOFF_DIR)/timing/func \
	DESIGN_FILE=$(ECO_DESIGN) BENCH_DIR=$(ECO_TREE)/tb RTL_FILES="$(ECO_RTL_FILES)" \
	EQUIV_DIR=$(ECO_DIR)/equiv/handoff EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages

ifeq ($(PNR_DIR),$(ECO_PNR_DIR))
# INNER MAKE
$(CHECKS_DEF) $(CHECKS_CHAINS) $(HANDOFF_DIR)/scan_chains.txt \
	$(ECO_ANALYSIS_DIR)/hold_classes_FF.tsv $(ECO_ANALYSIS_DIR)/hold_classes_SS.tsv: $(ECO_STAMP)
else

# ECO DATABASE
$(ECO_STAMP): FORCE
	@for file in $(ECO_DATABASE); do \
		[ -s $$file ] || { echo "$$file is missing, so the ECO stage must run first" >&2; exit 1; }; done
	$(call content_stamp,$@,$(ECO_DATABASE),$(ECO_PNR_DIR))

# OWN CHECKS
# The checks of the routed netlist and the RTL share one inner make, so that the netlist
# is written once. The floorplan and scan check reads release 1.3's floorplan, which the
# ECO keeps, for the starting utilization.
ECO_OWN_CHECKS := scan-sim xcheck power-ratio vt-mix fifo-latency
ECO_PLACED_DEF ?= $(ECO_PNR_DIR)/final.def

.PHONY: eco-own-checks eco-inner-checks eco-check-floorplan eco-clock-report $(addprefix eco-,$(ECO_OWN_CHECKS))

eco-own-checks: eco-inner-checks eco-check-floorplan eco-clock-report

eco-inner-checks: $(ECO_STAMP) $(ECO_TREE)/applied
	$(MAKE) $(ECO_CHECK_FLAGS) $(ECO_OWN_CHECKS)

$(addprefix eco-,$(ECO_OWN_CHECKS)): eco-%: $(ECO_STAMP) $(ECO_TREE)/applied
	$(MAKE) $(ECO_CHECK_FLAGS) $*

eco-check-floorplan: $(ECO_STAMP)
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
		--floorplan $(ECO_BASE_PNR_DIR)/floorplan.def --placed $(ECO_PLACED_DEF) --settings flow/settings.mk \
		--base $(ECO_BASE_PNR_DIR)/final.def > $(ECO_CHECKS_DIR)/floorplan.txt; status=$$?; cat $(ECO_CHECKS_DIR)/floorplan.txt; exit $$status

eco-clock-report: $(ECO_CHECKS_DIR)/clock/clock_report.txt

$(ECO_CHECKS_DIR)/clock/clock_report.txt: $(ECO_STAMP) scripts/clock_report.py scripts/clock_report.tcl \
		scripts/clock_arrivals.tcl $(FUNC_SDC)
	@echo "clock report: $@"
	@$(PYTHON) scripts/clock_report.py --def $(ECO_PNR_DIR)/final.def --sdc $(FUNC_SDC) --lef $(TECH_LEF) $(CELL_LEFS) \
		--lib $(SLOW_LIBS) $(MACRO_LIB) --platform $(PLATFORM_DIR) --parasitics extracted \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --openroad $(OPENROAD) --out $(dir $@) \
		|| { rm -f $@; exit 1; }

# HAND-OFF
# The equivalence proof takes its hints from the synthesis of the patched RTL. The
# analyses that read the sign-off run need the run of the revision 2 configuration first.
ECO_HANDOFF_CHECKS := handoff handoff-readback handoff-equiv handoff-scan trial-top
ECO_ANALYSIS := trial-timing readback-ports cluster-hold hold-classes south-ports ir-layers drc-markers

.PHONY: eco-handoff-checks $(addprefix eco-,$(ECO_HANDOFF_CHECKS) $(ECO_ANALYSIS))

eco-handoff-checks: $(ECO_STAMP) eco-synth
	$(MAKE) $(ECO_CHECK_FLAGS) $(ECO_HANDOFF_CHECKS)

$(addprefix eco-,$(filter-out handoff-equiv,$(ECO_HANDOFF_CHECKS)) $(ECO_ANALYSIS)): eco-%: $(ECO_STAMP)
	$(MAKE) $(ECO_CHECK_FLAGS) $*

eco-handoff-equiv: $(ECO_STAMP) eco-synth
	$(MAKE) $(ECO_CHECK_FLAGS) handoff-equiv

# ALL CHECKS
# What release 1.3's sign-off target runs besides the sign-off command. The single
# targets above are meant to be run one at a time, because two inner makes at once can
# build the same view.
.PHONY: eco-checks

eco-checks: eco-own-checks eco-handoff-checks
endif

# WRITE-BACK PATHS
# Setup at SS and hold at FF of the paths that revision 2 added, from its hand-off views.
.PHONY: eco-write-back-path
eco-write-back-path: $(foreach corner,SS FF,$(ECO_ANALYSIS_DIR)/write_back_$(corner).txt)
	@cat $^ | tee $(ECO_ANALYSIS_DIR)/write_back.txt

$(ECO_ANALYSIS_DIR)/write_back_%.txt: $(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP)_%.spef $(FUNC_SDC) \
		scripts/write_back_path.tcl
	@mkdir -p $(ECO_ANALYSIS_DIR)
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(ECO_HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(ECO_HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(FUNC_SDC) TOP=$(TOP) $(STA) -exit -no_init scripts/write_back_path.tcl \
		> $(ECO_ANALYSIS_DIR)/write_back_$*.log 2>&1 || { tail -n 5 $(ECO_ANALYSIS_DIR)/write_back_$*.log; exit 1; }
	@grep '^PATH ' $(ECO_ANALYSIS_DIR)/write_back_$*.log > $@
	@test $$(wc -l < $@) -eq 4 || { echo "write-back paths $*: expected 4 lines" >&2; rm -f $@; exit 1; }
