include = ["signoff/centaurus_te.limits.toml"]
name = "centaurus_te_rev3"
design = "eco/rev3/design.json"

[files]
synth = "build/rev3/synth/centaurus_te.v"
def = "build/rev3/pnr/final.def"
gds = "build/rev3/pnr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS

# Every port is driven by a four-times buffer and loads 10 fF, as the constraints of both modes set.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift mode every port is timed on scan_clk with 3 ns of the 10 ns period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "only aligned 32-bit accesses are defined, so the byte offset within a word is ignored"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer on its own clock"

# POWER

[power]
workload = "test=sustained"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# METAL-ONLY CHANGE
# Revision 3 rewires spares and base cells of release 2.1 in metal and via layers only.
# No cell is added, removed, moved or resized, fill included, and the layers that the
# change leaves untouched are held.

[frozen]
start = "build/spares/pnr/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "revision 3 is a metal-only change on release 2.1: only the planned nets are rerouted, new on M2 to M5 and their old wiring up to M6"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets of the plan: 4 new nets on the spares' outputs, 8 base nets that gain or
# lose a pin and 2 tie nets that lose pins.
[[goal]]
figure = "nets_rerouted"
max = 14
