set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_root.tcl
foreach hook $::env(PNR_HOOK_FILES) {
    source $hook
}
read_db $out/shift_hold.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# MACRO EDGES
# The macro's LEF leaves M4 free for 100 nm inside its west and east edges, and its
# supply rails reach 48 nm in from the edge inside that strip. The router then jogs
# pin wires through the strip and into the rails. Obstructions close the strip from
# the rails' ends inward. A via dropped onto a pin from the layer above has the same
# fault, so that layer is closed over the pin column and a little beyond it, and the
# pins are reached along their own layer from the channel.
set tech [[ord::get_db] getTech]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set rail_start [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $::env(MACRO_PIN_LAYER)} {
                    set rail_start [expr {min($rail_start, [$box xMin])}]
                }
            }
        }
    }
    set obs_start [$master getWidth]
    set obs_end 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $::env(MACRO_PIN_LAYER)} {
            set obs_start [expr {min($obs_start, [$box xMin])}]
            set obs_end [expr {max($obs_end, [$box xMax])}]
        }
    }
    set layer [$tech findLayer $::env(MACRO_PIN_LAYER)]
    set above [$layer getUpperLayer]
    if {[$above getType] eq "CUT"} {
        set above [$above getUpperLayer]
    }
    set box [$inst getBBox]
    set clearance [expr {round($::env(MACRO_PIN_VIA_CLEARANCE) * 1000)}]
    odb::dbObstruction_create [ord::get_db_block] $above [expr {[$box xMin] - $clearance}] [$box yMin] \
        [expr {[$box xMin] + $obs_start}] [$box yMax]
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {[$box xMin] + $rail_start}] [$box yMin] \
        [expr {[$box xMin] + $obs_start}] [$box yMax]
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {[$box xMin] + $obs_end}] [$box yMin] \
        [$box xMax] [$box yMax]
}

# GLOBAL ROUTE
global_route -congestion_report_file $out/route_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN) $::env(PORT_HOLD_MARGIN)
detailed_placement
check_placement

# FILL
# Fillers go in before detailed routing, so that the router sees every row as it will
# be drawn. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
global_route -congestion_report_file $out/route_congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected to find
# nothing. It runs so that a LEF with rules would stop the stage here.
require_no_antenna_violations $out/route_antenna.rpt

# CHECKS
require_clean_route $out/route_drc.rpt
require_supply_pins
require_legal_macros

# CLOCK UNIT DELAY LINES
# The lines of the clock unit's registers were set on placement estimates. On extracted
# wires each line's cells are resized while that brings its registers nearer their
# clock's mean arrival, and the nets whose pins changed are routed again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_extracted_parasitics $rules $out/route_lines.spef
remove_fillers
global_route -start_incremental
trim_delay_lines $::env(CLOCK_UNIT_LINE_CELLS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/route_lines_congestion.rpt
detailed_route -output_drc $out/route_lines_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
require_clean_route $out/route_lines_drc.rpt

# ROUTED CLOCK TREE
# The tree was built and balanced on placement estimates, which put some branches 10 to
# 40 ps off their routed arrival (runs 26 to 34). The router's own evening of a routed
# tree resizes and moves tree cells, routes the changed nets again and judges each round
# on extracted wires, and keeps a round only where it narrows a clock's skew (run 36).
even_routed_clock_tree $::env(CLOCK_ROUTED_SKEW) $::env(CLOCK_ROUTED_ROUNDS) $rules $out/route_tree_drc.rpt
check_placement
require_clean_route $out/route_tree_drc.rpt

# LATE CLOCK GATES AND HOLD AFTER THE ROUTED TREE
# Where a clock's latest pin is behind a clock gate, the gate is sized up while that
# narrows the clock's skew on the extracted wires (run 44). The evening moves register
# clocks after hold was repaired on the global routes, so hold is repaired again on the
# extracted wires, to a margin of its own: the full margins there put hold cells on the
# port and scan paths that switch in the idle window (run 40). Fillers come out so that
# new cells find room, and only the nets whose pins changed are routed again.
read_extracted_parasitics $rules $out/route_tree.spef
remove_fillers
global_route -start_incremental
size_late_clock_gates {clk_core clk_half clk_quarter} $::env(CLOCK_GATE_SIZES)
repair_hold $::env(ROUTED_HOLD_MARGIN) $::env(ROUTED_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/route_hold_congestion.rpt
detailed_route -output_drc $out/route_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
require_no_antenna_violations $out/route_hold_antenna.rpt
require_clean_route $out/route_hold_drc.rpt
require_supply_pins
require_legal_macros

# REPORTS
read_extracted_parasitics $rules $out/route.spef
require_constrained_endpoints $out/route_unconstrained.rpt
report_timing_by_clock $out/route_timing.rpt
report_design_area
write_db $out/route.odb
write_def $out/route.def
