include flow/settings.mk

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_SHIFT_SDC ?= $(SHIFT_SDC)
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

.PHONY: floorplan pdn place cts route eco gds clock-report check-floorplan

# Every stage script takes its inputs from the environment.
FLOW_ENV = FLOW_DIR=flow PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) TOP=$(TOP) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" LIB_FILES="$(SLOW_LIBS) $(MACRO_LIB)" \
	SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIB)" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIB)" PYTHON=$(PYTHON) \
	PNR_HOOK_FILES="$(PNR_HOOK_FILES)"

define run_stage
@mkdir -p $(PNR_DIR)
@echo "$(1): $(PNR_DIR)/$(1).log"
@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

# CONTENT STAMPS
# A stage is redone when the sums of its inputs change, or its settings, the libraries or
# the router's version and command line. Each stage's stamp covers the database of the
# stage before it, so an identical rerun upstream stops there.
FLOW_SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)
FLOW_WORDS = $(PNR) $(PNR_VERSION) $(FLOW_ENV) $(foreach name,$(FLOW_SETTINGS),$(name)=$($(name)))
KIT_FILES = $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIB)
CONSTRAINT_FILES = $(PNR_SDC) $(PNR_SHIFT_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl
TIMING_SCRIPTS = flow/checks.tcl flow/rc.tcl flow/timing_report.tcl flow/repair.tcl

FLOORPLAN_INPUTS = $(PNR_NETLIST) flow/floorplan.tcl flow/floorplan.py flow/channels.tcl flow/scan_swap.tcl flow/settings.mk
PDN_INPUTS = $(PNR_DIR)/floorplan.odb flow/pdn.tcl flow/checks.tcl
PLACE_INPUTS = $(PNR_DIR)/pdn.odb $(CONSTRAINT_FILES) flow/place.tcl flow/channels.tcl flow/scan_chains.py flow/scan_stitch.tcl \
	$(TIMING_SCRIPTS)
CTS_INPUTS = $(PNR_DIR)/place.odb $(CONSTRAINT_FILES) flow/cts.tcl flow/clock_root.tcl flow/corners.tcl $(TIMING_SCRIPTS) $(PNR_HOOK_FILES)
SHIFT_HOLD_INPUTS = $(PNR_DIR)/cts.odb $(CONSTRAINT_FILES) flow/shift_hold.tcl flow/corners.tcl $(TIMING_SCRIPTS) \
	$(PNR_HOOK_FILES)
ROUTE_INPUTS = $(PNR_DIR)/shift_hold.odb $(CONSTRAINT_FILES) flow/route.tcl flow/clock_root.tcl flow/corners.tcl $(TIMING_SCRIPTS) $(PNR_HOOK_FILES)
ECO_SHIFT_INPUTS = $(PNR_DIR)/route.odb $(CONSTRAINT_FILES) flow/eco_shift.tcl flow/corners.tcl $(TIMING_SCRIPTS) \
	$(PNR_HOOK_FILES)
ECO_INPUTS = $(PNR_DIR)/eco_shift.odb $(CONSTRAINT_FILES) flow/eco.tcl flow/corners.tcl $(TIMING_SCRIPTS) $(PNR_HOOK_FILES)

$(PNR_DIR)/%.sha256: FORCE
	$(call content_stamp,$@,$(KIT_FILES) $($(call upper,$*)_INPUTS),$* $(FLOW_WORDS))

upper = $(shell echo $(1) | tr a-z A-Z)

# Each stamp needs the stage before it built first, so that its sum is of the new database.
$(PNR_DIR)/floorplan.sha256: $(PNR_NETLIST)
$(PNR_DIR)/pdn.sha256: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/place.sha256: $(PNR_DIR)/pdn.odb
$(PNR_DIR)/cts.sha256: $(PNR_DIR)/place.odb
$(PNR_DIR)/shift_hold.sha256: $(PNR_DIR)/cts.odb
$(PNR_DIR)/route.sha256: $(PNR_DIR)/shift_hold.odb
$(PNR_DIR)/eco_shift.sha256: $(PNR_DIR)/route.odb
$(PNR_DIR)/eco.sha256: $(PNR_DIR)/eco_shift.odb

# FLOORPLAN
floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call run_stage,floorplan)

# POWER GRID
pdn: $(PNR_DIR)/pdn.odb

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.sha256
	$(call run_stage,pdn)

# PLACEMENT
place: $(PNR_DIR)/place.odb $(PNR_DIR)/place.png

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sha256
	$(call run_stage,place)

# PICTURES
$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	@echo "picture: $@"
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DEF_FILE=$(PNR_DIR)/$*.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/$*_picture.log; exit 1; }

# FLOORPLAN CHECK
check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
		--floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def --settings flow/settings.mk

# CLOCK TREE
cts: $(PNR_DIR)/cts.odb $(PNR_DIR)/cts.png

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sha256
	$(call run_stage,cts)

# SHIFT MODE HOLD
$(PNR_DIR)/shift_hold.odb: $(PNR_DIR)/shift_hold.sha256
	$(call run_stage,shift_hold)

# ROUTING
# The routed and repaired block, its layout and its picture.
route: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(PNR_DIR)/final.png $(PNR_DIR)/clock_report.txt

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.sha256
	$(call run_stage,route)

# ECO
# Shift-mode hold first, then the functional repair, which times the final database.
eco: $(PNR_DIR)/final.odb

$(PNR_DIR)/eco_shift.odb: $(PNR_DIR)/eco_shift.sha256
	$(call run_stage,eco_shift)

$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.sha256
	$(call run_stage,eco)

# GDS
# KLayout merges the kit's cell layouts into the routed DEF. The macro has no layout
# and stays an empty cell.
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_EMPTY_CELLS = fakeregfile_128x64
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	@echo "gds: $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd empty="$(GDS_EMPTY_CELLS)" \
		-rd top=$(TOP) -rd out=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# CLOCK REPORT
# Skew and insertion delay of the routed block, from extracted parasitics at the slow corner.
clock-report: $(PNR_DIR)/clock_report.txt

$(PNR_DIR)/clock_report.txt: $(PNR_DIR)/final.odb scripts/clock_report.py scripts/clock_report.tcl \
		scripts/clock_arrivals.tcl $(PNR_SDC)
	@echo "clock report: $@"
	@$(PYTHON) scripts/clock_report.py --def $(PNR_DIR)/final.def --sdc $(PNR_SDC) --lef $(TECH_LEF) $(CELL_LEFS) \
		--lib $(SLOW_LIBS) $(MACRO_LIB) --platform $(PLATFORM_DIR) --parasitics extracted \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --openroad $(OPENROAD) --out $(PNR_DIR) \
		|| { rm -f $@; exit 1; }

# HAND-OFF VIEWS
include flow/handoff.mk
