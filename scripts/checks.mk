CHECKS_DIR := $(BUILD)/checks
CHECKS_DEF := $(CHECKS_DIR)/final.def
CHECKS_CHAINS := $(CHECKS_DIR)/scan_chains.tsv
CHECKS_NETLIST := $(CHECKS_DIR)/final.v
CHECKS_MODELS := $(CHECKS_DIR)/cells/cells.f
CHECKS_LEFS := $(TECH_LEF) $(CELL_LEFS)
MACRO_MASTER := fakeregfile_128x64
MACRO_MODEL := models/fakeregfile_128x64.sv
DESIGN_FILE := design.json
BENCH_DIR := tb
PNR_DIR ?= $(BUILD)/pnr
# A database with spare cells names its spare map, which the scan checks take.
SPARE_MAP ?=
SPARE_OPTION = $(if $(SPARE_MAP),--spares $(SPARE_MAP))
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: own-checks scan-sim xcheck power-ratio vt-mix fifo-latency

own-checks: scan-sim xcheck power-ratio vt-mix check-floorplan clock-report fifo-latency

# ROUTED DESIGN
# The checks read copies of the routed DEF and the chain plan, so that one run sees one
# layout even while the flow rewrites its own folder.
$(CHECKS_DEF): $(PNR_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)
	cp $< $@

$(CHECKS_CHAINS): $(PNR_DIR)/scan_chains.tsv $(CHECKS_DEF)
	cp $< $@

$(CHECKS_NETLIST): $(CHECKS_DEF) scripts/sim/netlist.tcl scripts/sim/port_nets.tcl
	@echo "netlist: $@"
	@LEF_FILES="$(CHECKS_LEFS)" DEF_FILE=$(CHECKS_DEF) NETLIST_FILE=$@ \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/sim/netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/netlist.log; rm -f $@; exit 1; }

# The kit's models carry RVT names only, so they are copied under the design's names.
$(CHECKS_MODELS): $(CHECKS_NETLIST) scripts/sim/cell_models.py
	$(PYTHON) scripts/sim/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --netlist $(CHECKS_NETLIST) \
		--out $(dir $@)

# SCAN SHIFT
scan-sim: $(CHECKS_NETLIST) $(CHECKS_MODELS) $(CHECKS_CHAINS)
	$(PYTHON) scripts/sim/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) $(SPARE_OPTION) \
		--models $(CHECKS_MODELS) --macro-model $(MACRO_MODEL) --bench scripts/sim/scan_shift_tb.sv \
		--simulator "$(NETLIST_SIM)" --out $(CHECKS_DIR)/scan > $(CHECKS_DIR)/scan_shift.txt; \
		status=$$?; cat $(CHECKS_DIR)/scan_shift.txt; exit $$status

# RESET WITH UNKNOWN START
xcheck: $(CHECKS_NETLIST) $(CHECKS_MODELS)
	$(PYTHON) scripts/sim/reset_x.py --netlist $(CHECKS_NETLIST) --models $(CHECKS_MODELS) \
		--macro-model $(MACRO_MODEL) --bench scripts/sim/reset_x_tb.sv --simulator "$(NETLIST_SIM)" \
		--out $(CHECKS_DIR)/xcheck > $(CHECKS_DIR)/xcheck.txt; \
		status=$$?; cat $(CHECKS_DIR)/xcheck.txt; exit $$status

# IDLE POWER
# Power is taken at the typical corner, the only one at which the macro has a view.
power-ratio: $(CHECKS_NETLIST) $(CHECKS_MODELS) $(CHECKS_DEF)
	$(PYTHON) scripts/power_ratio.py --def $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) --lef $(CHECKS_LEFS) \
		--lib $(TYP_LIBS) $(MACRO_LIB) --sdc $(FUNC_SDC) --platform $(PLATFORM_DIR) \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --macro-master $(MACRO_MASTER) --macro-model $(MACRO_MODEL) \
		--models $(CHECKS_MODELS) --bench $(BENCH_DIR)/centaurus_te_tb.sv scripts/sim/power_top.sv \
		--simulator "$(NETLIST_SIM)" --openroad $(OPENROAD) --out $(CHECKS_DIR)/power \
		> $(CHECKS_DIR)/power_ratio.txt; status=$$?; cat $(CHECKS_DIR)/power_ratio.txt; exit $$status

# THRESHOLD MIX
vt-mix: $(CHECKS_DEF)
	$(PYTHON) scripts/vt_mix.py --def $(CHECKS_DEF) --macros $(MACRO_MASTER) > $(CHECKS_DIR)/vt_mix.txt; \
		status=$$?; cat $(CHECKS_DIR)/vt_mix.txt; exit $$status

# RETIRE TO FIFO WRITE
# Every bench run of the design description on the RTL, with a monitor bound into the
# slices that times each group from its retire edge to the macro write of its last byte.
FIFO_LATENCY_DIR := $(CHECKS_DIR)/fifo_latency

fifo-latency:
	@mkdir -p $(FIFO_LATENCY_DIR)
	$(PYTHON) scripts/sim/fifo_latency.py --design $(DESIGN_FILE) --monitor $(BENCH_DIR)/te_fifo_write_monitor.sv \
		--models $(MACRO_MODEL) $(BENCH_DIR)/cells/asap7_cells.sv --simulator "$(RTL_SIM)" --out $(FIFO_LATENCY_DIR) \
		> $(FIFO_LATENCY_DIR)/summary.txt; status=$$?; cat $(FIFO_LATENCY_DIR)/summary.txt; exit $$status
