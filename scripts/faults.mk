# KNOWN FAULTS
# A bench check that fails on a released design has found a fault. It cannot stay in the
# sign-off bench, where one failing run stops the mutant check of every configuration, so
# it runs here on the RTL of release 1.3 and of revision 3 and reports the miss until a
# revision mends the design. The target fails while the fault shows.
FAULT_DIR := $(BUILD)/faults
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))

.PHONY: known-faults

known-faults: $(REV3_TREE)/applied
	@status=0; \
	for patch in $(FAULT_PATCHES); do \
		name=$$(basename $$patch .patch); \
		for release in 1.3 3.0; do \
			dir=$(FAULT_DIR)/$$name/$$release; \
			rm -rf $$dir; mkdir -p $$dir/tb; \
			if [ $$release = 1.3 ]; then tree=.; else tree=$(REV3_TREE); fi; \
			cp $$tree/tb/centaurus_te_tb.sv $$dir/tb/; \
			patch -p1 -d $$dir --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch || exit 1; \
			files=$$(sed -n 's/^ *"\(.*rtl\/.*\.sv\)",\?$$/\1/p' $$( [ $$release = 1.3 ] && echo design.json || echo $(REV3_DESIGN) )); \
			$(RTL_SIM) --top centaurus_te_tb $(MACRO_MODEL) tb/cells/asap7_cells.sv $$files $$dir/tb/centaurus_te_tb.sv \
				+test=reset_quarter +period_ns=1 > $$dir/run.log 2>&1; \
			if [ "$$(grep '^BENCH ' $$dir/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$dir/run.log; then \
				echo "PASS $$name on release $$release: the fault no longer shows, log $$dir/run.log"; \
			elif grep -q "BENCH FAIL" $$dir/run.log; then \
				echo "MISS $$name on release $$release, log $$dir/run.log:"; \
				grep -m 3 "ERROR\|error" $$dir/run.log | sed 's/^/    /'; \
				status=1; \
			else \
				echo "FAIL $$name on release $$release: the run ended without a verdict, log $$dir/run.log"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status
