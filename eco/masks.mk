# METAL MASKS OF RELEASE 3.0
# Every layer of release 3.0's GDS is compared with release 2.1's, and the metal and via
# layers that differ are the masks that the release needs. The check fails if any base
# layer differs: the wells, fins, implants, Vt, active, gate, gate cut, local
# interconnect and V0, on every datatype, which also covers the fill cells.
MASK_BASE_LAYERS := 1 2 3 7 8 10 11 12 13 16 17 18 88 97 98 110
MASK_THREADS := 4
MASK_REPORT := $(REV3_DIR)/checks/masks.txt
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The GDS files are read as they stand, so that the comparison never starts a layout
# stage. A missing file fails the check.
.PHONY: rev3-masks
rev3-masks: scripts/gds_layers.py
	@mkdir -p $(dir $(MASK_REPORT))
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --base $(MASK_BASE_LAYERS) \
		--top $(TOP) --threads $(MASK_THREADS) $(SPARE_PNR_DIR)/final.gds $(REV3_DIR)/pnr/final.gds \
		> $(MASK_REPORT); status=$$?; cat $(MASK_REPORT); exit $$status
