set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_root.tcl
read_db $out/place.odb
read_corner_libraries
set ::clock_tree_built 0
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# ROOT MUXES
# The kit's AO22x1 would drive the divided roots and the forwarded ports with a 300 ps
# edge, so the three root muxes take the next size.
foreach mux {u_core_mux u_half_mux u_quarter_mux} {
    [$block findInst u_clocks/$mux/u_cell] swapMaster [$db findMaster $::env(CLOCK_MUX_CELL)]
}

# ROOT GATES
# Each root gate drives a whole slice, FIFO side, funnel or export tree. A stronger
# gate takes the place of the first tree buffer behind it, on both trees alike.
foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\\?/u_gate_} [$inst getName]]} {
        $inst swapMaster [$db findMaster $::env(CLOCK_ROOT_GATE)]
    }
}

# FORWARDED CLOCKS
# Each forwarded port gets its own buffer beside its mux. The placement's port buffer
# stays ahead of it at the port's edge, and the tree builder takes that buffer's input as
# a sink of the divided tree, so the forwarded edge leaves a leaf by the port, runs to
# this buffer and back to the pin (specification, Clock tree).
foreach {port mux} {clk_half_out u_half_mux clk_quarter_out u_quarter_mux} {
    buffer_port_beside $port [$block findInst u_clocks/$mux/u_cell] $::env(CLOCK_PORT_BUFFER)
}

# ROOT BUFFER
# The divider is clocked from the core mux itself, one buffer ahead of the clk_core tree.
set core_mux [$block findInst u_clocks/u_core_mux/u_cell]
set root_buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
    -net [get_nets [[[$core_mux findITerm Y] getNet] getName]] -buffer_name clock_root_buffer -net_name clock_root]
set root_buffer [$block findInst [get_full_name $root_buffer]]
set core_mux_net [[$core_mux findITerm Y] getNet]
detailed_placement

# SINKS KEPT OFF THE TREE
# The divider registers would sit at the balanced leaf depth of clk_core, which puts
# the whole of that depth into the divided clocks' insertion delay. Each macro clock
# gate would be balanced as a gate, which clocks the macro apart from its own input
# registers and deepens the tree for every other sink. Both are taken off before the
# tree is built and joined again after it.
set divider {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\\?/divider\\?\[} [$inst getName]]} {
        lappend divider [$inst findITerm CLK]
    }
}
if {[llength $divider] != 2} {
    error "found [llength $divider] divider registers, expected 2"
}
# The divider's reset synchronizer launches onto the divider alone, so it is clocked
# where the divider is, and no register pair spans the clk_core tree's depth.
set divider_reset {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\\?/u_sync_div\\?/} [$inst getName]]} {
        lappend divider_reset [$inst findITerm CLK]
    }
}
if {[llength $divider_reset] != 2} {
    error "found [llength $divider_reset] divider reset registers, expected 2"
}
# The divider registers start both divided clocks, so their clock-to-output delay is in
# every divided-clock insertion and in every crossing pair: they take the strongest scan
# flop of the kit.
foreach iterm $divider {
    [$iterm getInst] swapMaster [$db findMaster $::env(CLOCK_DIVIDER_FLOP)]
}
set macro_gates [macro_clock_gates]
foreach {gate register} $macro_gates {
    $gate swapMaster [$db findMaster $::env(CLOCK_MACRO_GATE)]
}
foreach iterm [concat $divider $divider_reset] {
    $iterm disconnect
}
foreach {gate register} $macro_gates {
    [$gate findITerm CLK] disconnect
}
set unit_registers [clock_unit_registers [concat $divider $divider_reset] $::env(CLOCK_UNIT_LINE_CLOCKS)]
puts "Kept off the tree: [llength $divider] divider registers, [llength $divider_reset] divider reset registers,\
    [expr {[llength $macro_gates] / 2}] macro clock gates"

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)

foreach iterm [concat $divider $divider_reset] {
    $iterm connect $core_mux_net
}
# A read clock gate hangs one level above the leaf of its own input registers, so that
# its delay takes the place of the leaf buffer's and the macro's read clock pin meets
# the clk_half registers instead of following them by the gate's delay.
foreach {gate register} $macro_gates {
    set leaf [[$register findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set leaf_input [$leaf_buffer findITerm A]
    if {$leaf_input eq "NULL"} {
        error "[$register getName] is not on a buffered leaf"
    }
    [$gate findITerm CLK] connect [$leaf_input getNet]
}

# CLOCK UNIT REGISTERS
# The clock unit's enable and synchronizer registers sit beside the root gates and are
# never gated, so the idle window counts their clock in full. The tree gives them chains
# of tree buffers of their own, which wait for the gated branches (runs 24 to 34). They
# are built with the tree, so that the rest of it is as before, and then taken off it;
# the buffers that fed them alone go, and they are hung on lines of the kit's delay cells
# after the balance.
foreach {iterm net} $unit_registers {
    set leaf_net [$iterm getNet]
    $iterm disconnect
    remove_unloaded_buffers $leaf_net
}

# DIVIDED CLOCK BALANCE
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set step [delay_step [get_pins "[$root_buffer getName]/A"] $::env(CLOCK_DELAY_BUFFER)]
set divider_registers {}
foreach iterm $divider {
    lappend divider_registers [$iterm getInst]
}
balance_divided_clocks $root_buffer $::env(CLOCK_BALANCE_CELLS) [crossing_pairs $divider_registers]

# CLOCK UNIT DELAY LINES
# The kit's HB4xp67 delay cell takes about 60 ps at the slow corner, two or three tree
# buffers' worth, for 0.24 fJ of internal energy a cycle against 0.81 fJ for one BUFx4
# (the kit's tables). The lines are set after the balance, which then weighs the other
# registers' crossing pairs alone, and before the phase hold, which needs their clocks.
# Each line ends at its registers' mean arrival after routing (flow/route.tcl).
hang_on_delay_lines $unit_registers $::env(CLOCK_UNIT_LEAF) $::env(CLOCK_UNIT_LINE_CELLS)
estimate_parasitics -placement
balance_shift_clock $core_mux [$block findInst u_clocks/u_half_mux/u_cell] $::env(CLOCK_DELAY_BUFFER) $step
pad_phase_hold [phase_sample_pins $divider_registers] $::env(HOLD_DELAY_CELL) $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
report_clock_latency > $out/cts_latency.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The kit's delay cells are barred from placement and setup repair, and serve here
# only, where one of them replaces two or three buffers on a short path.
repair_hold $::env(HOLD_MARGIN) $::env(PORT_HOLD_MARGIN)
detailed_placement
check_placement

# CHECKS
global_connect
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/cts_unconstrained.rpt

# REPORTS
estimate_parasitics -placement
report_timing_by_clock $out/cts_timing.rpt
report_design_area
write_db $out/cts.odb
write_def $out/cts.def
