foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# PATH CLASSES
# Hold slack in ps over the paths between registers, and over the paths from and to
# the ports, each the worst of its class.
proc worst_hold {args} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "no hold path for $args"
    }
    # One path comes back for each path group, and the worst of them is taken.
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    return [format %.1f [expr {$worst * 1e12}]]
}

set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc report_case {name} {
    global registers_from registers_to inputs outputs
    set internal [worst_hold -from $registers_from -to $registers_to]
    set input [worst_hold -from $inputs -to $registers_to]
    set output [worst_hold -from $registers_from -to $outputs]
    puts [format "CASE %-44s internal %7s  inputs %7s  outputs %7s" $name $internal $input $output]
}

# CASES
# The block as signed off, then clk_core as a cluster would bring it: slower edges
# at the pin, and the cluster's tree ahead of the pin with its own early and late
# spread, which reaches launch and capture alike.
report_case "as signed off"

foreach cell {BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L} {
    set_driving_cell -lib_cell $cell [get_ports clk_core]
    report_case "clk_core driven by $cell"
}

set_clock_latency -source -early 285 [get_clocks clk_core]
set_clock_latency -source -late 315 [get_clocks clk_core]
report_case "same, 300 ps cluster tree, 5% spread"
