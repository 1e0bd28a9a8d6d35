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
include eco/rev4.mk
include scripts/faults.mk
include scripts/proofs.mk
include eco/metal.mk
include eco/masks.mk
include scripts/analysis.mk
include flow/trial_top.mk

# SIGN-OFF
# Every layout is built first, one after the other: release 1.3, revision 2 on it,
# release 2.1 on that and revision 3 on release 2.1. The DEFs of the three frozen
# releases are then held to their runs, and the four configurations are signed off side
# by side, each with its own checks, hand-off views and trial top, in a make of its own
# that runs its steps one at a time and logs to build/release. A failed sign-off run is
# remembered and reported last, so that the own checks still run.
RELEASE_LOG_DIR := $(BUILD)/release
RELEASE_PARTS := release-1.3 revision-2 release-2.1 release-3.0
.PHONY: signoff signoff-run signoff-layouts def-checksums release-signoff release-parts $(RELEASE_PARTS)

# CORE PLAN
# The four parts start together when the layouts are done and share the 15 cores as
# below. A part passes its share to every step that takes a thread count: the sign-off
# run (-j), the hand-off views, abstract, parasitics and timing models, the equivalence
# proof, the trial top and the mask comparison. The power check and trial timing run two
# one-thread sessions and the other checks one thread. The router's own -threads keeps
# its value, because the stage stamps hash its command line, and every router step of a
# part sets its own count from the share. Release 1.3 has the least work, so it takes
# three cores. The times scale run 57, where each part had five cores: a sign-off run
# took 128 to 146 core-minutes, and the three timing models of a part 38 to 48 min
# (37 to 40 min alone in run 54).
#
#   part          cores  sign-off run  timing models  whole part
#   release-1.3     3       43 min        40 min         95 min
#   revision-2      4       36 min        48 min         97 min
#   release-2.1     4       35 min        48 min        100 min
#   release-3.0     4       35 min        48 min        103 min, masks 2 to 4 min
#
# The layouts run first, one at a time on up to 8 threads (three took 8.5 min in run 57,
# and revision 3 adds a synthesis and a short route), so a clean clone should take about
# 2 h against the 2 h 30 min planned.

release-1.3_CORES := 3
revision-2_CORES := 4
release-2.1_CORES := 4
release-3.0_CORES := 4

release-1.3_GOALS := release-signoff
revision-2_GOALS := eco-signoff
release-2.1_GOALS := spares-signoff-run spares-checks spares-trial-timing
release-3.0_GOALS := rev3-signoff-run rev3-checks rev3-trial-timing rev3-masks

release-1.3_FAILED := $(BUILD)/signoff/run_failed
revision-2_FAILED := $(ECO_DIR)/signoff_failed
release-2.1_FAILED := $(SPARE_DIR)/signoff_failed
release-3.0_FAILED := $(REV3_DIR)/signoff_failed

# Every file of the layouts and patched trees that a part reads. A part's make takes them
# as they stand (-o), so it never reaches a stage stamp, which hashes the router's command
# line with its thread count, and never rebuilds what another part is reading. The checks
# of releases 2.1 and 3.0 run in the part's own make for the same reason, because their
# clock reports need the spare maps.
RELEASE_LAYOUT_FILES := $(addprefix $(BUILD)/pnr/,place.odb final.odb final.def final.gds final.png final.spef \
		scan_chains.tsv clock_report.txt) \
	$(foreach dir,$(ECO_DIR)/pnr $(SPARE_PNR_DIR) $(REV3_DIR)/pnr,$(addprefix $(dir)/,final.odb final.def final.gds \
		final.png final.spef scan_chains.tsv)) \
	$(foreach dir,$(SPARE_PNR_DIR) $(REV3_DIR)/pnr,$(dir)/plan.tsv $(dir)/spare_map.tsv) \
	$(ECO_TREE)/applied $(REV3_TREE)/applied

signoff: signoff-layouts
	@$(MAKE) --no-print-directory def-checksums
	@mkdir -p $(RELEASE_LOG_DIR)
	@rm -f $(foreach part,$(RELEASE_PARTS),$($(part)_FAILED))
	@md5sum $(RELEASE_LAYOUT_FILES) > $(RELEASE_LOG_DIR)/layouts.md5
	@echo "sign-off of $(RELEASE_PARTS) side by side, logs in $(RELEASE_LOG_DIR)"
	@$(MAKE) --no-print-directory -k -j 4 release-parts; status=$$?; \
		for part in $(RELEASE_PARTS); do echo "$$part: $$(tail -n 1 $(RELEASE_LOG_DIR)/$$part.log)"; done; \
		$(foreach part,$(RELEASE_PARTS),if [ -e $($(part)_FAILED) ]; then \
			echo "the sign-off run of $(part) failed" >&2; status=1; fi;) \
		md5sum --check --quiet $(RELEASE_LOG_DIR)/layouts.md5 || { echo "a part changed a layout" >&2; status=1; }; \
		exit $$status

signoff-layouts:
	$(MAKE) --no-print-directory -j 1 route eco-route eco-frozen-table eco-tree eco-synth spares-route spares-frozen-table \
		rev3-tree rev3-synth rev3-route rev3-frozen-table

# FROZEN DEFS
# The MD5s of runs 45, 53 and 56 are committed with their reason. A DEF that is missing,
# differs or has no committed sum stops the run.
FROZEN_DEF_SUMS := signoff/frozen_defs.md5
FROZEN_DEFS := $(BUILD)/pnr/final.def $(ECO_DIR)/pnr/final.def $(SPARE_PNR_DIR)/final.def

def-checksums:
	@for def in $(FROZEN_DEFS); do grep -q "  $$def$$" $(FROZEN_DEF_SUMS) \
		|| { echo "$(FROZEN_DEF_SUMS) has no sum for $$def" >&2; exit 1; }; done
	@grep -v '^#' $(FROZEN_DEF_SUMS) | md5sum --check --strict -

release-parts: $(RELEASE_PARTS)

# Each part's make runs alone (-j 1), because two inner makes at once can build the same
# view.
$(RELEASE_PARTS):
	@$(MAKE) --no-print-directory -j 1 $(addprefix -o ,$(RELEASE_LAYOUT_FILES)) SIGNOFF_CORES=$($@_CORES) \
		HANDOFF_THREADS=$($@_CORES) EQUIV_THREADS=$($@_CORES) TRIAL_TOP_THREADS=$($@_CORES) MASK_THREADS=$($@_CORES) \
		$($@_GOALS) > $(RELEASE_LOG_DIR)/$@.log 2>&1 && echo "passed" >> $(RELEASE_LOG_DIR)/$@.log \
		|| { echo "failed" >> $(RELEASE_LOG_DIR)/$@.log; exit 1; }

release-signoff: signoff-run own-checks handoff handoff-readback handoff-equiv handoff-scan trial-top

signoff-run: route
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/run_failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || touch $(BUILD)/signoff/run_failed
