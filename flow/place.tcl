set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/channels.tcl
read_db $out/pdn.odb
require_legal_macros
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/timing_report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# Every switching port meets a buffer of its own. Ports under case analysis (scan_en and
# scan_mode) are left alone, and scan_en has its own tree.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
trim_channel_groups
detailed_placement
check_placement

# CHECKS
# The scan enable tree and the repair buffers are new cells, so the supply rules of the
# grid stage are applied again.
global_connect
require_supply_pins
require_constrained_endpoints $out/place_unconstrained.rpt

# REPORTS
estimate_parasitics -placement
report_timing_by_clock $out/place_timing.rpt
report_design_area
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# CONGESTION
# A global route of the placed cells, for its overflow only. Nothing is saved after it.
global_route -allow_congestion -verbose
