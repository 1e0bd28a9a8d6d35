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

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected to find
# nothing on the changed nets or elsewhere. It runs so that a LEF with rules would stop
# the stage here.
require_no_antenna_violations $out/final_antenna.rpt

# SPARES
# A used spare drives a load and no free spare does. Every input of a free spare is on
# its group's tie net.
set block [ord::get_db_block]
set spares 0
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(SPARE_PATTERN) $name] || [string match $::env(SPARE_FILL_PATTERN) $name]
            || [string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    incr spares
    set in_use [expr {$name in $::env(USED_SPARES)}]
    incr used $in_use
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            if {$in_use && $loads == 0} {
                error "used spare output $pin drives nothing"
            } elseif {!$in_use && $loads > 0} {
                error "free spare output $pin drives [$net getName]"
            }
        } elseif {$net eq "NULL"} {
            error "spare input $pin is on no net"
        } elseif {!$in_use && ![string match $::env(TIE_PATTERN) [$net getName]]} {
            error "free spare input $pin is not on a tie net"
        }
    }
}
if {$used != [llength $::env(USED_SPARES)]} {
    error "$used used spares found of [llength $::env(USED_SPARES)] planned"
}
puts "Spares: $spares cells, $used used as planned, every free spare tied and open"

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
