set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/revision2_base.tcl
read_db $out/eco_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# SHIFT MODE HOLD
# The new flops sit in the chains between base flops, so the hops into and out of them
# are repaired for hold under the shift constraints, on the new nets alone.
read_extracted_parasitics $rules $out/eco_shift.spef
set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]]
puts "ECO shift: $failing hold endpoints"
if {$failing} {
    hold_base $out/base_cells.tsv
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    trim_new_channel_cells $out/base_cells.tsv
    detailed_placement -max_displacement 50
        check_placement
    release_base $out/base_cells.tsv
    set kept 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "ECO shift: $kept new cells kept from later repair"
    global_route -end_incremental -congestion_report_file $out/eco_shift_congestion.rpt
    detailed_route -output_drc $out/eco_shift_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    require_clean_route $out/eco_shift_drc.rpt
    read_extracted_parasitics $rules $out/eco_shift.spef
    set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]]
    puts "ECO shift: $failing hold endpoints left"
}

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/eco_shift_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/eco_shift_timing.rpt
write_db $out/eco_shift.odb
