HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_ENV = FLOW_DIR=flow PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) TOP=$(TOP)

# Every corner's parasitics come from one extraction, because the kit's RC rules hold a
# single model. The macro has only its typical view, which stands in at every corner.
CORNER_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIB)
CORNER_LIBS_TT = $(TYP_LIBS) $(MACRO_LIB)
CORNER_LIBS_FF = $(FAST_LIBS) $(MACRO_LIB)
HANDOFF_CORNERS := SS TT FF
STA ?= sta
HANDOFF_MODES := func shift

HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
	$(HANDOFF_SDC_VIEWS) $(HANDOFF_DIR)/pin_order.txt

.PHONY: handoff check-handoff

handoff: check-handoff

check-handoff: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --top $(TOP) --def $(PNR_DIR)/final.def

# ROUTED DATABASE
# The views are taken from the routed database as it stands, and never rebuild it. The
# stamp moves only when the database changes.
HANDOFF_DATABASE := $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

$(HANDOFF_DIR)/database.sha256: FORCE
	@for file in $(HANDOFF_DATABASE); do \
		[ -s $$file ] || { echo "$$file is missing, so make route must run first" >&2; exit 1; }; done
	$(call content_stamp,$@,$(HANDOFF_DATABASE),$(TOP))

define run_handoff
@echo "$(1): $(HANDOFF_DIR)/$(1).log"
@$(HANDOFF_ENV) $(2) $(PNR) flow/$(3).tcl > $(HANDOFF_DIR)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(1).log; exit 1; }
endef

# LAYOUT
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/database.sha256
	cp $(PNR_DIR)/final.gds $@

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_DIR)/database.sha256 scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(PNR_DIR)/final.def --out $@

# SCAN CHAINS
# Each chain's ports, length, shift cycles and flops in shift order with their edge and
# polarity, traced in the routed database and held to the flow's chain table.
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/database.sha256 $(PNR_DIR)/scan_chains.tsv scripts/scan_chain_file.py
	$(PYTHON) scripts/scan_chain_file.py --def $(PNR_DIR)/final.def --table $(PNR_DIR)/scan_chains.tsv $(SPARE_OPTION) --out $@

check-handoff: $(HANDOFF_DIR)/scan_chains.txt

# NETLIST
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/database.sha256 flow/handoff_views.tcl flow/port_nets.tcl
	$(call run_handoff,views,,handoff_views)

# PARASITICS
# OpenROAD extracts them from the routed DEF with the kit's rules, as sign-off does. The
# kit's rules hold a single model, so one extraction stands for every corner.
$(HANDOFF_DIR)/$(TOP)_SS.spef: $(HANDOFF_DIR)/database.sha256 flow/handoff_parasitics.tcl flow/port_nets.tcl
	@echo "parasitics: $(HANDOFF_DIR)/parasitics.log"
	@FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" LIB_FILES="$(SLOW_LIBS) $(MACRO_LIB)" \
		DEF_FILE=$(PNR_DIR)/final.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
		$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff_parasitics.tcl \
		> $(HANDOFF_DIR)/parasitics.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/parasitics.log; exit 1; }

# The abstract starts from one that blocks every layer over the die. Each signal pin
# then gets a clear way out to its edge on its own layer, and the supply layers are
# given as drawn.
ABSTRACT_PARTS := $(HANDOFF_DIR)/abstract_blocked.lef $(HANDOFF_DIR)/abstract_supply.tsv

$(ABSTRACT_PARTS) &: $(HANDOFF_DIR)/database.sha256 flow/handoff_abstract.tcl
	$(call run_handoff,abstract,MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER),handoff_abstract)

$(HANDOFF_DIR)/$(TOP).lef: $(ABSTRACT_PARTS) scripts/abstract_lef.py $(TECH_LEF)
	$(PYTHON) scripts/abstract_lef.py --blocked $(HANDOFF_DIR)/abstract_blocked.lef \
		--supply $(HANDOFF_DIR)/abstract_supply.tsv --tech-lef $(TECH_LEF) --out $@

$(HANDOFF_DIR)/$(TOP)_TT.spef $(HANDOFF_DIR)/$(TOP)_FF.spef: $(HANDOFF_DIR)/$(TOP)_SS.spef
	cp $< $@

# CONSTRAINTS
# Each mode's constraints as sign-off reads them, one file a corner, with every port
# budget written out with the reference pin that it resolves to on the routed tree.
# OpenSTA resolves them from the hand-off netlist and that corner's parasitics, as
# sign-off does at each corner. Resolved once in the router at SS, the retire budgets'
# reference pin stood 2.0 ps off sign-off's mean at SS and 1.7 ps at FF (run 24).
define handoff_sdc_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(2).spef \
		flow/handoff_sdc.tcl /opt/signoff/sdc.tcl
	@echo "sdc $(1) $(2): $(HANDOFF_DIR)/sdc_$(1)_$(2).log"
	@LIB_FILES="$$(CORNER_LIBS_$(2))" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(2).spef \
		SDC_FILE=constraints/$(1).sdc OUT_FILE=$$@ TOP=$(TOP) $$(STA) -exit -no_init flow/handoff_sdc.tcl \
		> $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# TIMING MODELS
# The models are written from the functional constraints less the port driving cell,
# derived here from each new constraint file. It must have lost at least one line, or
# the driving cell is set some other way and would reach the models.
$(HANDOFF_DIR)/timing_model.sdc: $(FUNC_SDC) $(HANDOFF_DIR)/database.sha256
	awk '/^[ \t]*set_driving_cell/ { if (/\\$$/) { print "continued set_driving_cell line" > "/dev/stderr"; exit 1 } \
		removed++; next } { print } END { if (!removed) exit 1 }' $< > $@ || { rm -f $@; exit 1; }
	! grep -n set_driving_cell $@ || { rm -f $@; exit 1; }

# The writer leaves out the forwarded clocks and the exceptions, so the same session
# measures what their arcs need, and the model script adds them to the writer's model.
# OpenROAD's timer writes the models from the hand-off netlist and parasitics, as
# sign-off times them. The router's own timer gave a cell whose inputs share one net
# more delay than sign-off does, because it takes those inputs as switching together.
$(HANDOFF_DIR)/model_%.written.lib: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/timing_model.sdc \
		flow/timing_model.tcl flow/checks.tcl /opt/signoff/sdc.tcl
	@echo "model_$*: $(HANDOFF_DIR)/model_$*.log"
	@FLOW_DIR=flow HANDOFF_THREADS=$(HANDOFF_THREADS) TOP=$(TOP) CORNER=$* LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
		LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(HANDOFF_DIR)/timing_model.sdc OUT_FILE=$(HANDOFF_DIR)/model_$*.written.lib \
		FIGURES_FILE=$(HANDOFF_DIR)/model_$*.tsv \
		$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/timing_model.tcl \
		> $(HANDOFF_DIR)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/model_$*.log; exit 1; }

# The writer's model is kept, so that a change of the model script alone does not time the
# block again.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_$(corner).written.lib)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/model_%.written.lib scripts/timing_model_clocks.py
	$(PYTHON) scripts/timing_model_clocks.py --model $(HANDOFF_DIR)/model_$*.written.lib \
		--figures $(HANDOFF_DIR)/model_$*.tsv --out $@

# READ-BACK
# The hand-off netlist, parasitics and functional constraints timed again in OpenSTA, one
# corner a session: worst setup and hold, the forwarded clocks at their pins, the mean
# clk_core register clock and the lanes' hold at their pins. The integration notes quote
# these figures. A figure that cannot be read stops the target.
HANDOFF_READBACK := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback_$(corner).txt \
	$(HANDOFF_DIR)/readback_shift_$(corner).txt)

.PHONY: handoff-readback
handoff-readback: $(HANDOFF_DIR)/readback.txt
	@cat $<

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK)
	cat $^ > $@

$(HANDOFF_DIR)/readback_%.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func_%.sdc \
		scripts/handoff_readback.tcl /opt/signoff/sdc.tcl
	@echo "read-back $*: $(HANDOFF_DIR)/readback_$*.log"
	@CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef \
		SDC_FILE=$(HANDOFF_DIR)/$(TOP)_func_$*.sdc SDC_HELPER=/opt/signoff/sdc.tcl TOP=$(TOP) \
		$(STA) -exit -no_init scripts/handoff_readback.tcl > $(HANDOFF_DIR)/readback_$*.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_DIR)/readback_$*.log; exit 1; }
	@grep '^$* ' $(HANDOFF_DIR)/readback_$*.log > $@
	@test $$(wc -l < $@) -eq 8 || { echo "read-back $*: expected 8 figures" >&2; rm -f $@; exit 1; }

# Shift mode has no timing model. It is timed flat from the same netlist and parasitics
# with its own constraints.
$(HANDOFF_DIR)/readback_shift_%.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_shift_%.sdc \
		scripts/handoff_readback.tcl /opt/signoff/sdc.tcl
	@echo "read-back shift $*: $(HANDOFF_DIR)/readback_shift_$*.log"
	@MODE=shift CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef SDC_FILE=$(HANDOFF_DIR)/$(TOP)_shift_$*.sdc SDC_HELPER=/opt/signoff/sdc.tcl \
		TOP=$(TOP) $(STA) -exit -no_init scripts/handoff_readback.tcl > $(HANDOFF_DIR)/readback_shift_$*.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_DIR)/readback_shift_$*.log; exit 1; }
	@grep '^$* ' $(HANDOFF_DIR)/readback_shift_$*.log > $@
	@test $$(wc -l < $@) -eq 2 || { echo "read-back shift $*: expected 2 figures" >&2; rm -f $@; exit 1; }

# TRIAL TOP
# The block's timing models at a trial top that gives the cluster's view, timed in OpenSTA
# one corner a session, against a flat read-back of the netlist and parasitics. The check
# fails where a port's slack differs by more than the tolerance.
TRIAL_DIR := $(BUILD)/trial_timing
TRIAL_TOLERANCE_PS := 2.0
SIGNOFF_TIMING_DIR := $(BUILD)/signoff/$(TOP)/timing/func

.PHONY: trial-timing
trial-timing: $(HANDOFF_VIEWS) scripts/trial_timing.py scripts/trial_timing.tcl scripts/trial_timing.sdc \
		/opt/signoff/sdc.tcl
	$(PYTHON) scripts/trial_timing.py --handoff $(HANDOFF_DIR) --top $(TOP) --sdc $(FUNC_SDC) \
		--trial-sdc scripts/trial_timing.sdc --tcl scripts/trial_timing.tcl --sta $(STA) \
		--signoff $(SIGNOFF_TIMING_DIR) --tolerance $(TRIAL_TOLERANCE_PS) --out $(TRIAL_DIR) \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) "$(CORNER_LIBS_$(corner))")

# EQUIVALENCE
# The hand-off netlist proved equal to the RTL, with scan_en held low and scan_out left
# out on both sides, in a folder of its own.
.PHONY: handoff-equiv
handoff-equiv: $(HANDOFF_DIR)/$(TOP).v
	$(MAKE) equiv NETLIST=$(HANDOFF_DIR)/$(TOP).v EQUIV_NAME=handoff

# SCAN SHIFT
# The hand-off netlist shifted through every chain in shift mode. The expected response
# comes from the chain file and the ports from the pin order, as a tester takes them.
HANDOFF_CHAIN_FILE ?= $(HANDOFF_DIR)/scan_chains.txt
HANDOFF_SCAN_DIR := $(BUILD)/checks/handoff_scan

.PHONY: handoff-scan
handoff-scan: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_CHAIN_FILE) $(HANDOFF_DIR)/pin_order.txt scripts/sim/scan_shift.py \
		scripts/sim/scan_shift_tb.sv scripts/sim/cell_models.py
	@mkdir -p $(HANDOFF_SCAN_DIR)
	$(PYTHON) scripts/sim/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --netlist $(HANDOFF_DIR)/$(TOP).v \
		--out $(HANDOFF_SCAN_DIR)/cells
	$(PYTHON) scripts/sim/scan_shift.py --netlist $(HANDOFF_DIR)/$(TOP).v --chain-file $(HANDOFF_CHAIN_FILE) $(SPARE_OPTION) \
		--pin-order $(HANDOFF_DIR)/pin_order.txt --models $(HANDOFF_SCAN_DIR)/cells/cells.f --macro-model $(MACRO_MODEL) \
		--bench scripts/sim/scan_shift_tb.sv --simulator "$(NETLIST_SIM)" --out $(HANDOFF_SCAN_DIR) \
		> $(HANDOFF_SCAN_DIR)/scan_shift.txt; status=$$?; cat $(HANDOFF_SCAN_DIR)/scan_shift.txt; exit $$status
