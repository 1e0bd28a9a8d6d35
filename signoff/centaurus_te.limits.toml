kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_half_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_quarter_out"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS

[[timing.port]]
name = "rt*"                       # retire buses, clk_core
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_*"                     # trace lanes, forwarded clk_quarter
modes = ["func"]
output_ns = [0.0, 1.6]
against = "pin"

[[timing.port]]
name = "axi_*"                     # configuration, forwarded clk_half at the boundary
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = "sb_*"                      # timestamp and sideband, forwarded clk_half at the boundary
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"

# GOALS

[[goal]]
figure = "bench_export_gbps"       # sustained run, FIGURE export_gbps
min = 4.0

[[goal]]
figure = "die_area_um2"            # 1:1.8 outline at 53% starting utilization of the frozen netlist, 102.06 x 183.60 um
max = 18740
