# TRIAL TOP
# The abstract placed at a small top in the orientation it has at the cluster, with every
# signal pin wired to a top port and the supply straps joined to a top ring, routed by
# the router. The check fails on a pin that no route reaches, a block pin left
# unconnected or a DRC marker of the router.
TRIAL_TOP_DIR ?= $(BUILD)/trial_top
TRIAL_TOP_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
TRIAL_TOP_THREADS := 4
TRIAL_TOP_LEFS = $(TECH_LEF) $(firstword $(CELL_LEFS)) $(TRIAL_TOP_LEF)
TRIAL_TOP_INPUTS = $(TRIAL_TOP_LEFS) flow/trial_top.tcl flow/trial_top.py $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TRIAL_TOP_ENV = TRIAL_TOP_DIR=$(TRIAL_TOP_DIR) TRIAL_TOP_THREADS=$(TRIAL_TOP_THREADS) LEF_FILES="$(TRIAL_TOP_LEFS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) PLACE_SITE=$(PLACE_SITE) IO_PLACER_H=$(IO_PLACER_H) IO_PLACER_V=$(IO_PLACER_V) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

.PHONY: trial-top
trial-top: $(TRIAL_TOP_DIR)/reach.txt $(TRIAL_TOP_DIR)/trial_top_small.png

$(TRIAL_TOP_DIR)/inputs.sha256: $(TRIAL_TOP_LEF) FORCE
	$(call content_stamp,$@,$(TRIAL_TOP_INPUTS),$(PNR) $(PNR_VERSION) $(TRIAL_TOP_ENV))

$(TRIAL_TOP_DIR)/trial_top.def: $(TRIAL_TOP_DIR)/inputs.sha256
	$(PYTHON) flow/trial_top.py netlist --lef $(TRIAL_TOP_LEF) --top $(TOP) --out $(TRIAL_TOP_DIR)
	@echo "trial top: $(TRIAL_TOP_DIR)/route.log"
	@rm -f $(TRIAL_TOP_DIR)/drc.rpt
	@$(TRIAL_TOP_ENV) $(PNR) flow/trial_top.tcl > $(TRIAL_TOP_DIR)/route.log 2>&1 \
		|| { tail -n 20 $(TRIAL_TOP_DIR)/route.log; exit 1; }

$(TRIAL_TOP_DIR)/reach.txt: $(TRIAL_TOP_DIR)/trial_top.def
	$(PYTHON) flow/trial_top.py check --def $< --lef $(TRIAL_TOP_LEF) --tech-lef $(TECH_LEF) --top $(TOP) \
		--drc $(TRIAL_TOP_DIR)/drc.rpt --all-pins --out $@ || { rm -f $@; exit 1; }

# The picture shows the supply ring and straps over the block's outline and pins.
$(TRIAL_TOP_DIR)/trial_top.png: $(TRIAL_TOP_DIR)/trial_top.def flow/trial_top_picture.tcl
	@LEF_FILES="$(TRIAL_TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash flow/trial_top_picture.tcl > $(TRIAL_TOP_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(TRIAL_TOP_DIR)/picture.log; exit 1; }

$(TRIAL_TOP_DIR)/trial_top_small.png: $(TRIAL_TOP_DIR)/trial_top.png
	convert $< -resize 250x $@
