set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $out/eco_shift.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIOLATIONS LEFT AFTER ROUTING
read_extracted_parasitics $rules $out/final.spef
proc eco_violations {} {
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]]
    set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    puts "ECO: $setup setup endpoints, $hold hold endpoints, $slew slew and $load load violations"
    return [expr {$setup + $hold + $slew + $load}]
}

if {[eco_violations] == 0} {
    puts "ECO: nothing to repair, the routed database passes through unchanged"
} else {
    # REPAIR
    # Fillers come out so that new and resized cells find room, and only the nets
    # whose pins changed are routed again.
    remove_fillers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold $::env(HOLD_MARGIN) $::env(PORT_HOLD_MARGIN)
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

    # INCREMENTAL ROUTE
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    require_no_antenna_violations $out/eco_antenna.rpt
    require_clean_route $out/eco_drc.rpt
    read_extracted_parasitics $rules $out/final.spef
    eco_violations
}

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/final_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/final_timing.rpt
report_design_area
write_db $out/final.odb
write_def $out/final.def
