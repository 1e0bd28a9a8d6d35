set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $out/route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# SHIFT MODE HOLD AFTER ROUTING
# The shift-mode hold that the routed wires leave is repaired here, in a session of its
# own under the shift constraints, before the functional ECO times the result.
read_extracted_parasitics $rules $out/eco_shift.spef
set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]]
puts "Shift ECO: $failing hold endpoints"

if {$failing == 0} {
    puts "Shift ECO: nothing to repair, the routed database passes through unchanged"
} else {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    remove_fillers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $out/eco_shift_congestion.rpt
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "Shift ECO: $kept new cells kept from later repair"

    # INCREMENTAL ROUTE
    detailed_route -output_drc $out/eco_shift_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    require_no_antenna_violations $out/eco_shift_antenna.rpt
    require_clean_route $out/eco_shift_drc.rpt
    read_extracted_parasitics $rules $out/eco_shift.spef
    set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]]
    puts "Shift ECO: $failing hold endpoints left"
}

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/eco_shift_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/eco_shift_timing.rpt
write_db $out/eco_shift.odb
write_def $out/eco_shift.def
