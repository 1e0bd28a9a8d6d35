include flow/settings.mk

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: floorplan pdn place check-floorplan

# Every stage script takes its inputs from the environment.
FLOW_ENV = FLOW_DIR=flow PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) TOP=$(TOP) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" LIB_FILES="$(SLOW_LIBS) $(MACRO_LIB)" \
	PYTHON=$(PYTHON)

define run_stage
@mkdir -p $(PNR_DIR)
@echo "$(1): $(PNR_DIR)/$(1).log"
@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

# FLOORPLAN
floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl flow/floorplan.py flow/scan_swap.tcl flow/settings.mk
	$(call run_stage,floorplan)

# POWER GRID
pdn: $(PNR_DIR)/pdn.odb

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/floorplan.odb flow/pdn.tcl flow/supply.tcl flow/settings.mk
	$(call run_stage,pdn)

# PLACEMENT
place: $(PNR_DIR)/place.odb $(PNR_DIR)/place.png

$(PNR_DIR)/place.odb: $(PNR_DIR)/pdn.odb $(PNR_SDC) flow/place.tcl flow/scan_chains.py flow/scan_stitch.tcl \
		flow/timing_report.tcl flow/supply.tcl flow/rc.tcl flow/settings.mk
	$(call run_stage,place)

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	@echo "picture: $@"
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DEF_FILE=$(PNR_DIR)/place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# FLOORPLAN CHECK
check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
		--floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def --settings flow/settings.mk
