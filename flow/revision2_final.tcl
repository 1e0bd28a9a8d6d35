set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/revision2_base.tcl
foreach hook $::env(ECO_HOOK_FILES) {
    source $hook
}
read_db $out/eco_shift.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# LAST SETUP REPAIR
# The ends that the detailed wires left behind are repaired on the extracted wires, on
# the new cells and nets alone, with the shift-mode hold cells held, and only the nets
# whose pins changed are routed again. A round's new wires can leave a few other ends
# behind, so up to ECO_FINAL_ROUNDS rounds run while any end misses.
read_extracted_parasitics $rules $out/final.spef
proc setup_failures {} {
    return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]]
}
set failing [setup_failures]
puts "ECO final: $failing setup endpoints"
for {set round 1} {$failing && $round <= $::env(ECO_FINAL_ROUNDS)} {incr round} {
    hold_base $out/base_cells.tsv
    global_route -start_incremental
    repair_design
    repair_eco_setup $::env(ECO_FINAL_MARGIN)
    trim_new_channel_cells $out/base_cells.tsv
    detailed_placement -max_displacement 50
    check_placement
    release_base $out/base_cells.tsv
    global_route -end_incremental -congestion_report_file $out/final_congestion.rpt
    detailed_route -output_drc $out/final_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    require_clean_route $out/final_drc.rpt
    read_extracted_parasitics $rules $out/final.spef
    set failing [setup_failures]
    puts "ECO final: $failing setup endpoints left after round $round"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
require_no_antenna_violations $out/final_antenna.rpt
release_base $out/base_cells.tsv

# CHANGES AGAINST THE BASE
# Every base cell that is gone, moved or resized and every new flop, for the frozen table
# of the sign-off configuration.
set base [read_base $out/base_cells.tsv]
set block [ord::get_db_block]
set changes [open $out/changes.tsv w]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base $name] && [[$inst getMaster] isSequential]} {
        puts $changes "added_flop\t$name\t[[$inst getMaster] getName]"
    } elseif {![dict exists $base $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $changes "added\t$name\t[[$inst getMaster] getName]"
    }
}
dict for {name record} $base {
    if {![dict exists $present $name]} {
        puts $changes "removed\t$name\t[lindex $record 2]"
    }
}
close $changes

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/final_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/final_timing.rpt
report_design_area
write_db $out/final.odb
write_def $out/final.def
