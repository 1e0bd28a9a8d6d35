set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $out/spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_thread_count $::env(THREADS)

# PLACEMENT AND WIRING
check_placement
require_supply_pins
require_legal_macros
# The base holds a few markers of its own (supply stripes beside the macros' obstructions),
# so the report is held to the base's by the make rule.
drt::check_drc -output_file $out/final_drc.rpt

# SPARES
# Every input of a spare is on its group's tie net, and no output drives a load.
set block [ord::get_db_block]
set spares 0
set ties 0
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PATTERN) [$inst getName]] || [string match $::env(SPARE_FILL_PATTERN) [$inst getName]]} {
        continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                incr ties
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                error "spare output [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match $::env(TIE_PATTERN) [$net getName]]} {
            error "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
        }
    }
}
puts "Spares: $spares cells, $ties tie cells, every input tied and every output open"

# TIMING
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
read_extracted_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/final.spef
report_timing_by_clock $out/final_timing.rpt
report_design_area
write_db $out/final.odb
write_def $out/final.def
