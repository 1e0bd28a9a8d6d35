include = ["signoff/centaurus_te.limits.toml"]
name = "centaurus_te_rev4"
design = "eco/rev4/design.json"

[files]
synth = "build/rev4/synth/centaurus_te.v"
def = "build/rev4/spares/pnr/final.def"
gds = "build/rev4/spares/pnr/final.gds"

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
