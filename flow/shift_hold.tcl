set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $out/cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT MODE HOLD
# In shift mode the divided trees take scan_clk straight from their muxes, ahead of
# the divider and of the delay cells in front of the clk_core tree, so a chain that
# steps from one tree into another sees their difference as hold. The functional
# constraints hold scan_en low and leave the scan inputs untimed, so this repair runs
# in a session of its own under the shift constraints. Its cells go on scan input paths.
estimate_parasitics -placement
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# The later stages time the functional mode alone, in which these cells do nothing,
# and their setup repair would take them out again. They are kept as placed here.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Shift hold: $kept new cells kept from later repair"
detailed_placement
check_placement

# CHECKS
global_connect
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/shift_hold_unconstrained.rpt

# REPORTS
estimate_parasitics -placement
report_timing_by_clock $out/shift_hold_timing.rpt
report_design_area
write_db $out/shift_hold.odb
write_def $out/shift_hold.def
