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
# The function checks of the sign-off command, the flow through placement, equivalence
# of the placed netlist, the early sign-off run on the placed design and the floorplan
# check. Every step stops the run on a failure.
SIGNOFF_CONFIG := signoff/centaurus_te.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model signoff-function equiv-place signoff-early

ci: test-model signoff-function place equiv-place check-floorplan signoff-early eco-ci rev3-ci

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
include eco/metal.mk
include scripts/analysis.mk
include flow/trial_top.mk

# SIGN-OFF
# Every layout is built first, one after the other: release 1.3, revision 2 on it and
# release 2.1 on that. The three configurations are then signed off side by side, each
# with its own checks, hand-off views and trial top, in a make of its own that runs its
# steps one at a time and logs to build/release. A failed sign-off run is remembered and
# reported last, so that the own checks still run.
RELEASE_LOG_DIR := $(BUILD)/release
RELEASE_PARTS := release-1.3 revision-2 release-2.1
.PHONY: signoff signoff-run signoff-layouts release-signoff release-parts $(RELEASE_PARTS)
# Cores of each sign-off run while the three run together.
RELEASE_SIGNOFF_CORES := 5

signoff: signoff-layouts
	@mkdir -p $(RELEASE_LOG_DIR)
	@echo "sign-off of $(RELEASE_PARTS) side by side, logs in $(RELEASE_LOG_DIR)"
	@$(MAKE) --no-print-directory -k -j 3 release-parts; status=$$?; \
		for part in $(RELEASE_PARTS); do echo "$$part: $$(tail -n 1 $(RELEASE_LOG_DIR)/$$part.log)"; done; \
		exit $$status
	@if [ -e $(BUILD)/signoff/run_failed ]; then echo "the sign-off run failed" >&2; exit 1; fi
	@if [ -e $(ECO_DIR)/signoff_failed ]; then echo "the sign-off run of revision 2 failed" >&2; exit 1; fi
	@if [ -e $(SPARE_DIR)/signoff_failed ]; then echo "the sign-off run of release 2.1 failed" >&2; exit 1; fi

signoff-layouts:
	$(MAKE) --no-print-directory -j 1 route eco-route eco-frozen-table eco-tree eco-synth spares-route spares-frozen-table

release-parts: $(RELEASE_PARTS)

# Each part's make runs alone (-j 1), because two inner makes at once can build the same
# view.
release-1.3:
	@$(MAKE) --no-print-directory -j 1 SIGNOFF_CORES=$(RELEASE_SIGNOFF_CORES) release-signoff \
		> $(RELEASE_LOG_DIR)/$@.log 2>&1 && echo "passed" >> $(RELEASE_LOG_DIR)/$@.log \
		|| { echo "failed" >> $(RELEASE_LOG_DIR)/$@.log; exit 1; }

revision-2:
	@$(MAKE) --no-print-directory -j 1 SIGNOFF_CORES=$(RELEASE_SIGNOFF_CORES) eco-signoff \
		> $(RELEASE_LOG_DIR)/$@.log 2>&1 && echo "passed" >> $(RELEASE_LOG_DIR)/$@.log \
		|| { echo "failed" >> $(RELEASE_LOG_DIR)/$@.log; exit 1; }

release-2.1:
	@$(MAKE) --no-print-directory -j 1 SIGNOFF_CORES=$(RELEASE_SIGNOFF_CORES) spares-signoff spares-trial-timing \
		> $(RELEASE_LOG_DIR)/$@.log 2>&1 && echo "passed" >> $(RELEASE_LOG_DIR)/$@.log \
		|| { echo "failed" >> $(RELEASE_LOG_DIR)/$@.log; exit 1; }

release-signoff: signoff-run own-checks handoff handoff-readback handoff-equiv handoff-scan trial-top

signoff-run: route
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/run_failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || touch $(BUILD)/signoff/run_failed
