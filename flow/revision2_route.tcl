set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/revision2_base.tcl
foreach hook $::env(ECO_HOOK_FILES) {
    source $hook
}
read_db $out/eco_place.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# GLOBAL ROUTE
# The signal nets are routed again, all of them. Routing only the nets that the edit
# touched left the router with 2,200 violations after 20 rounds (run 48), because the
# new cells sit under the wires of the base. The cells and their places stay as they are.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $out/eco_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Setup and hold of the functional mode are repaired on the new cells and nets alone, on
# the global routes, as the base was, and with a margin of its own for the detailed wires.
estimate_parasitics -global_routing
hold_base $out/base_cells.tsv
repair_design
repair_eco_setup $::env(ECO_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN) $::env(PORT_HOLD_MARGIN)
trim_new_channel_cells $out/base_cells.tsv
detailed_placement -max_displacement 50
check_placement
release_base $out/base_cells.tsv

# DETAILED ROUTE
global_route -congestion_report_file $out/eco_route_congestion.rpt
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
require_clean_route $out/eco_route_drc.rpt
read_extracted_parasitics $rules $out/eco_route.spef

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/eco_route_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/eco_route_timing.rpt
write_db $out/eco_route.odb
