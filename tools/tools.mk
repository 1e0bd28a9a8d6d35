# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# The script takes its inputs from the environment, so the same call serves every width.
# A constraint that cannot be applied is only a warning (SDC-002, SDC-003) to the tool,
# so the log is searched and the build fails on either.
SYNTH_RUN = SYNTH_DIR=$(SYNTH_DIR) ASM_BYTES=$(ASM_BYTES) SYNTH_THREADS=$(SYNTH_THREADS) \
	SLOW_LIBS="$(SYNTH_LIBS)" MACRO_LIB=$(MACRO_LIB) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	if grep -E 'SDC-00[23]' $(SYNTH_DIR)/synth.log; then echo "constraints were not applied" >&2; exit 1; fi

# PLACE AND ROUTE
PNR_THREADS := 8
PNR := laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
# Steps that are the router's own commands, which the stage scripts source and call by
# the names these files define.
PNR_HOOK_FILES := tools/routed_tree.tcl
# The same for the stages of a functional ECO.
ECO_HOOK_FILES := tools/eco_repair.tcl

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_TEMPLATE := tools/eqcheck.yaml.in

EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) \
	LIBERTY_FILES="$(SYNTH_LIBS) $(MACRO_LIB)" RTL_FILES="$(RTL_FILES)" TOP=$(TOP) ASM_BYTES=$(ASM_BYTES) \
	sh $(EQUIV_SCRIPT) $(NETLIST) $(EQUIV_HINTS) $(EQUIV_DIR)

# NETLIST SIMULATION
# The routed netlist runs in four states with the kit's cell models, whose specify
# blocks are left out, so every cell is without delay.
NETLIST_SIM_THREADS := 1
NETLIST_SIM = $(SIM) sim -nospecify --threads $(NETLIST_SIM_THREADS) --seed 1

# RTL SIMULATION
# The testbench on the RTL with the FIFO write monitor bound into the slices.
RTL_SIM_THREADS := 1
RTL_SIM = $(SIM) sim --threads $(RTL_SIM_THREADS) --seed 1
