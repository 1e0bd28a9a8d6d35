ANALYSIS_DIR := $(BUILD)/analysis
ANALYSIS_LEFS = $(TECH_LEF) $(CELL_LEFS)
ANALYSIS_RUN = LEF_FILES="$(ANALYSIS_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash -threads 2
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)

.PHONY: hold-classes cluster-hold ir-layers

# HOLD REPAIR CELLS
# Every hold repair cell of the routed block by the class of path it serves, with that
# path's slack once the repair cells are taken out again, at the fast and slow corners.
HOLD_CLASS_TABLES := $(foreach corner,FF SS,$(ANALYSIS_DIR)/hold_classes_$(corner).tsv)

hold-classes: $(HOLD_CLASS_TABLES) scripts/hold_classes.py
	$(PYTHON) scripts/hold_classes.py $(foreach corner,FF SS,$(corner)=$(ANALYSIS_DIR)/hold_classes_$(corner).tsv) \
		| tee $(ANALYSIS_DIR)/hold_classes.txt

$(ANALYSIS_DIR)/hold_classes_%.tsv: $(PNR_DIR)/final.def scripts/hold_classes.tcl $(FUNC_SDC)
	@mkdir -p $(ANALYSIS_DIR)
	@echo "hold classes $*: $(ANALYSIS_DIR)/hold_classes_$*.log"
	@LIB_FILES="$(CORNER_LIBS_$*)" DEF_FILE=$(PNR_DIR)/final.def SDC_FILE=$(FUNC_SDC) OUT_FILE=$@ \
		$(ANALYSIS_RUN) scripts/hold_classes.tcl > $(ANALYSIS_DIR)/hold_classes_$*.log 2>&1 \
		|| { tail -n 5 $(ANALYSIS_DIR)/hold_classes_$*.log; rm -f $@; exit 1; }

# HOLD UNDER A CLUSTER CLOCK
# Worst hold at the fast corner inside the block and at its ports, as signed off and with
# clk_core brought in as a cluster would bring it.
cluster-hold: $(PNR_DIR)/final.def $(PNR_DIR)/final.spef scripts/cluster_hold.tcl $(FUNC_SDC)
	@mkdir -p $(ANALYSIS_DIR)
	@LIB_FILES="$(CORNER_LIBS_FF)" DEF_FILE=$(PNR_DIR)/final.def SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(PNR_DIR)/final.spef \
		$(ANALYSIS_RUN) scripts/cluster_hold.tcl > $(ANALYSIS_DIR)/cluster_hold.log 2>&1 \
		|| { tail -n 5 $(ANALYSIS_DIR)/cluster_hold.log; exit 1; }
	@grep '^CASE ' $(ANALYSIS_DIR)/cluster_hold.log | tee $(ANALYSIS_DIR)/cluster_hold.txt
	@test $$(wc -l < $(ANALYSIS_DIR)/cluster_hold.txt) -eq 4 || { echo "cluster hold: expected 4 cases" >&2; exit 1; }

# IR DROP BY LAYER
# The static drop of each rail from the sign-off run's layout and power, and again with
# each layer at a hundredth of its resistance. Run after make signoff.
ir-layers: scripts/ir_layers.tcl
	@mkdir -p $(ANALYSIS_DIR)
	@for file in $(SIGNOFF_DIR)/layout/final.odb $(SIGNOFF_DIR)/power/instances.tsv; do \
		[ -s $$file ] || { echo "$$file is missing, so the sign-off run must come first" >&2; exit 1; }; done
	@ODB_FILE=$(SIGNOFF_DIR)/layout/final.odb POWER_FILE=$(SIGNOFF_DIR)/power/instances.tsv MACRO=$(MACRO_MASTER) \
		MACRO_MW=2.0 SUPPLY_V=0.7 $(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/ir_layers.tcl \
		> $(ANALYSIS_DIR)/ir_layers.log 2>&1 || { tail -n 5 $(ANALYSIS_DIR)/ir_layers.log; exit 1; }
	@awk '/^CASE /{ net = $$2; layer = $$3 } /Percentage drop/{ print net, layer, $$4 "%"; count++ } \
		END { if (count != 20) { print "ir layers: expected 20 cases" > "/dev/stderr"; exit 1 } }' \
		$(ANALYSIS_DIR)/ir_layers.log | tee $(ANALYSIS_DIR)/ir_layers.txt

# SOUTH PORT GROUPS
# Worst setup and hold slack of each AXI channel and sideband signal at SS, TT and FF, timed
# from the hand-off netlist and parasitics one corner a session. SOUTH_SDC picks the
# constraints, so that another release's file can be timed on the same database.
SOUTH_SDC ?= $(FUNC_SDC)
SOUTH_TAG ?= current

.PHONY: south-ports
south-ports: $(foreach corner,SS TT FF,$(ANALYSIS_DIR)/south_$(SOUTH_TAG)_$(corner).txt)
	@cat $^ | tee $(ANALYSIS_DIR)/south_$(SOUTH_TAG).txt

$(ANALYSIS_DIR)/south_$(SOUTH_TAG)_%.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(SOUTH_SDC) \
		scripts/south_ports.tcl FORCE
	@mkdir -p $(ANALYSIS_DIR)
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(SOUTH_SDC) TOP=$(TOP) $(STA) -exit -no_init scripts/south_ports.tcl \
		> $(ANALYSIS_DIR)/south_$(SOUTH_TAG)_$*.log 2>&1 || { tail -n 5 $(ANALYSIS_DIR)/south_$(SOUTH_TAG)_$*.log; exit 1; }
	@grep '^SOUTH ' $(ANALYSIS_DIR)/south_$(SOUTH_TAG)_$*.log > $@
	@test $$(wc -l < $@) -eq 14 || { echo "south ports $*: expected 14 lines" >&2; rm -f $@; exit 1; }

# DRC MARKERS BY CLASS
# The sign-off run's V6.M7.AUX.2 and V7.M8.AUX.2 markers by the cut each one sits on: a
# supply via array or a signal via, over a macro or over cells. Run after make signoff.
.PHONY: drc-markers
drc-markers: scripts/drc_markers.py
	@mkdir -p $(ANALYSIS_DIR)
	@$(PYTHON) scripts/drc_markers.py --drc $(SIGNOFF_DIR)/drc --def $(PNR_DIR)/final.def \
		--lef $(TECH_LEF) $(MACRO_LEF) > $(ANALYSIS_DIR)/drc_markers.txt \
		|| { cat $(ANALYSIS_DIR)/drc_markers.txt; rm -f $(ANALYSIS_DIR)/drc_markers.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/drc_markers.txt

# READ-BACK PORT SLACK
# Every endpoint whose worst sign-off path starts or ends at a port, timed again from the
# hand-off netlist, parasitics and that corner's constraints, against sign-off's slack.
# Run after make signoff and make handoff.
READBACK_PORTS_TOLERANCE_PS := 1.0

.PHONY: readback-ports
readback-ports: $(foreach corner,SS TT FF,$(ANALYSIS_DIR)/readback_ports_$(corner).tsv) scripts/readback_ports.py
	@status=0; for corner in SS TT FF; do $(PYTHON) scripts/readback_ports.py --corner $$corner \
		--readback $(ANALYSIS_DIR)/readback_ports_$$corner.tsv --tolerance $(READBACK_PORTS_TOLERANCE_PS) \
		|| status=1; done; exit $$status

$(ANALYSIS_DIR)/readback_ports_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func_%.sdc \
		scripts/readback_ports.tcl scripts/readback_ports.py FORCE
	@mkdir -p $(ANALYSIS_DIR)
	@$(PYTHON) scripts/readback_ports.py --signoff $(SIGNOFF_DIR)/timing/func/$*/sta.tsv \
		--out $(ANALYSIS_DIR)/readback_ports_$*.endpoints
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(HANDOFF_DIR)/$(TOP)_func_$*.sdc ENDPOINTS=$(ANALYSIS_DIR)/readback_ports_$*.endpoints OUT_FILE=$@ \
		TOP=$(TOP) $(STA) -exit -no_init scripts/readback_ports.tcl > $(ANALYSIS_DIR)/readback_ports_$*.log 2>&1 \
		|| { tail -n 5 $(ANALYSIS_DIR)/readback_ports_$*.log; rm -f $@; exit 1; }
