# LOSS COUNT SATURATION
# A saturated count takes 2^32 drops through the ports, so this bench forces the count of
# slice 0 near 0xFFFF_FFFF by name. It stays outside the sign-off benches, which may not
# reach inside the design.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_SATURATION_RTL = $(ECO_RTL_FILES)
ECO_SATURATION_FILES = $(ECO_TREE)/models/fakeregfile_128x64.sv $(ECO_TREE)/tb/cells/asap7_cells.sv \
	$(ECO_SATURATION_RTL) $(ECO_TREE)/tb/loss_count_tb.sv
ECO_SATURATION_LOG = $(ECO_BENCH_DIR)/saturation.log

.PHONY: eco-saturation

# Only an exit status of 0 with exactly one pass line and no failed case is a pass.
eco-saturation: $(ECO_TREE)/applied
	@mkdir -p $(dir $(ECO_SATURATION_LOG))
	@$(RTL_SIM) --top loss_count_tb $(ECO_SATURATION_FILES) > $(ECO_SATURATION_LOG) 2>&1; \
		status=$$?; \
		grep -E '^(ERROR|case |LOSS COUNT)' $(ECO_SATURATION_LOG); \
		if [ $$status -eq 0 ] && [ "$$(grep -c '^LOSS COUNT PASS$$' $(ECO_SATURATION_LOG))" = 1 ] \
			&& [ "$$(grep -c '^case .* pass:' $(ECO_SATURATION_LOG))" = 6 ] \
			&& ! grep -qE '^(ERROR|LOSS COUNT FAIL)' $(ECO_SATURATION_LOG); then \
			echo "PASS loss count saturation: 6 cases, log $(ECO_SATURATION_LOG)"; \
		else \
			echo "FAIL loss count saturation: exit status $$status, log $(ECO_SATURATION_LOG)"; \
			exit 1; \
		fi
