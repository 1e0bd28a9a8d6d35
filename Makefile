TOP := centaurus_te
ASM_BYTES ?= 16
BUILD := build

.DELETE_ON_ERROR:
.PHONY: all synth equiv clean-synth clean-equiv FORCE

all: synth

# KIT
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set, so the ASAP7 platform cannot be found)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

VT_LIST ?= LVT
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),SS))
FAST_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),FF))
TYP_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),TT))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(MACRO_LEF)

# SOURCES
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or its words change, so a
# stage that depends on the stamp is redone for a real change and never for a new date.
# Each make writes its own temporary file, because the parts of make signoff check the
# same stamps at once.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).$$$$.new && \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi
endef

FORCE:

include tools/tools.mk

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth$(if $(filter-out 16,$(ASM_BYTES)),/asm$(ASM_BYTES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(SLOW_LIBS)
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl \
	$(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIBS) $(MACRO_LIB) $(TECH_LEF) $(CELL_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(TOP) $(ASM_BYTES) $(VT_LIST) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN)

clean-synth:
	rm -rf $(SYNTH_DIR)

# EQUIVALENCE
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME := $(basename $(notdir $(NETLIST)))$(if $(filter-out 16,$(ASM_BYTES)),_asm$(ASM_BYTES))
EQUIV_DIR := $(BUILD)/equiv/$(EQUIV_NAME)
EQUIV_HINTS := $(SYNTH_DIR)/stages
EQUIV_INPUTS = $(NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT) $(EQUIV_TEMPLATE) tools/tools.mk $(SYNTH_LIBS) $(MACRO_LIB)

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS),$(TOP) $(ASM_BYTES) $(NETLIST) $(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(EQUIV_RUN)

clean-equiv:
	rm -rf $(BUILD)/equiv

# PHYSICAL STAGES
ifeq ($(wildcard flow/flow.mk),)
floorplan pdn place:
	@echo "flow/flow.mk is missing, so the physical stages cannot run" >&2
	@exit 1
else
include flow/flow.mk
endif

# CONTINUOUS INTEGRATION
# Revision 4's model tests, the function checks of the sign-off command with mutants, the
# flow through placement, equivalence of the placed netlist, the floorplan check and the
# early sign-off run on the placed design (rev4-ci in eco/rev4.mk). Every step stops the
# run on a failure. The targets below serve release 1.3's own tree.
SIGNOFF_CONFIG := signoff/centaurus_te.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model signoff-function equiv-place signoff-early

ci: rev4-ci

test-model:
	python3 -m pytest -q model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

equiv-place: place
	$(MAKE) equiv NETLIST=$(PNR_DIR)/place.v

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

include scripts/checks.mk
include eco/eco.mk
include eco/spares.mk
include eco/rev3.mk
include eco/rev4.mk
include scripts/proofs.mk
include eco/metal.mk
include eco/masks.mk
include scripts/analysis.mk
include flow/trial_top.mk

# SIGN-OFF
# make signoff lays out revision 4 from a clean checkout and signs it off. The sign-off
# command runs on eight cores, and beside it the own checks and the hand-off views with
# their checks run one at a time on the other seven; trial timing, which reads the
# sign-off run's timing, comes last. Releases 1.3 to 3.0, and the ECO, spare and metal
# stages that built each on the one before, are not part of it: make signoff at commit
# 9e2927a rebuilds and signs off those four (run 61).
RELEASE_LOG_DIR := $(BUILD)/release
RELEASE_PARTS := rev4-release-signoff rev4-release-checks
.PHONY: signoff signoff-run release-parts $(RELEASE_PARTS)

rev4-release-signoff_CORES := 8
rev4-release-checks_CORES := 7

signoff: rev4-layouts
	@mkdir -p $(RELEASE_LOG_DIR)
	@rm -f $(REV4_FAILED)
	@md5sum $(REV4_LAYOUT_FILES) > $(RELEASE_LOG_DIR)/layouts.md5
	@echo "sign-off of revision 4, logs in $(RELEASE_LOG_DIR)"
	@$(MAKE) --no-print-directory -k -j 2 release-parts; status=$$?; \
		$(MAKE) --no-print-directory rev4-release-trial > $(RELEASE_LOG_DIR)/rev4-release-trial.log 2>&1 \
			&& echo "passed" >> $(RELEASE_LOG_DIR)/rev4-release-trial.log \
			|| { echo "failed" >> $(RELEASE_LOG_DIR)/rev4-release-trial.log; status=1; }; \
		for part in $(RELEASE_PARTS) rev4-release-trial; do \
			echo "$$part: $$(tail -n 1 $(RELEASE_LOG_DIR)/$$part.log)"; done; \
		if [ -e $(REV4_FAILED) ]; then echo "the sign-off run of revision 4 failed" >&2; status=1; fi; \
		md5sum --check --quiet $(RELEASE_LOG_DIR)/layouts.md5 || { echo "a part changed the layout" >&2; status=1; }; \
		exit $$status

release-parts: $(RELEASE_PARTS)

# Each part's make runs its steps one at a time (-j 1) and takes the layout as it stands.
$(RELEASE_PARTS):
	@$(MAKE) --no-print-directory -j 1 SIGNOFF_CORES=$($@_CORES) HANDOFF_THREADS=$($@_CORES) \
		EQUIV_THREADS=$($@_CORES) TRIAL_TOP_THREADS=$($@_CORES) $(subst rev4-release-,rev4-part-,$@) \
		> $(RELEASE_LOG_DIR)/$@.log 2>&1 && echo "passed" >> $(RELEASE_LOG_DIR)/$@.log \
		|| { echo "failed" >> $(RELEASE_LOG_DIR)/$@.log; exit 1; }

signoff-run: route
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/run_failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || touch $(BUILD)/signoff/run_failed
