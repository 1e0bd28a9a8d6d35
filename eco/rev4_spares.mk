# REVISION 4 SPARES
# Release 2.1's spare stage on revision 4's routed database, with the same plan, tie
# routing, held-wiring and marker checks, in build/rev4/spares. The stage and its checks
# run in revision 4's inner make, which points the stage at revision 4's layout, tree and
# synthesis. Revision 4 is laid out anew and has no change list, so the plan reads no
# cone counts, and no frozen table is written for it.
REV4_SPARE_FLAGS = SPARE_BASE_DIR=$(REV4_PNR_DIR) SPARE_CHANGES= SPARE_BASE_NAME="revision 4" \
	SPARE_STAGE_NAME="revision 4" SPARE_DESIGN=$(REV4_DESIGN) SPARE_TREE=$(REV4_TREE) \
	SPARE_RTL_FILES="$(REV4_RTL_FILES)" SPARE_SYNTH=synth SPARE_SYNTH_DIR=$(REV4_SYNTH_DIR) \
	SPARE_SIGNOFF_DIR=$(REV4_SIGNOFF_DIR)

REV4_SPARE_TARGETS := plan checks own-checks inner-checks check-floorplan clock-report handoff-checks trial-timing

.PHONY: rev4-spares $(addprefix rev4-spares-,$(REV4_SPARE_TARGETS))

rev4-spares: $(REV4_TREE)/applied
	@$(MAKE) $(REV4_FLAGS) $(REV4_SPARE_FLAGS) spares-route

# The checks read the database as it stands and never rebuild it, as for release 2.1.
$(addprefix rev4-spares-,$(REV4_SPARE_TARGETS)): rev4-spares-%: $(REV4_TREE)/applied
	@$(MAKE) $(REV4_FLAGS) $(REV4_SPARE_FLAGS) spares-$*
