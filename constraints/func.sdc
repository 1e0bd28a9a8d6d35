set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLK_CORE
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_HALF AND CLK_QUARTER
# Both come from one counter on the clk_core root and rise on its step from 01 to 10, so a
# clk_quarter rising edge always falls on a clk_half rising edge. Each is defined on the mux
# cell after the counter, which carries only this clock while scan_mode is low.
# clk_half is the inverted bit 0 and toggles on every clk_core rising edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 3 5} [get_pins u_clocks/u_half_mux/u_cell/Y]
# clk_quarter is bit 1 and toggles on every second clk_core rising edge.
create_generated_clock -name clk_quarter -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 5 9} [get_pins u_clocks/u_quarter_mux/u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# FORWARDED CLOCKS
create_generated_clock -name clk_half_out -source [get_pins u_clocks/u_half_mux/u_cell/Y] \
    -master_clock clk_half -divide_by 1 [get_ports clk_half_out]
create_generated_clock -name clk_quarter_out -source [get_pins u_clocks/u_quarter_mux/u_cell/Y] \
    -master_clock clk_quarter -divide_by 1 [get_ports clk_quarter_out]
set_clock_uncertainty -setup 60 [get_clocks clk_half_out]
set_clock_uncertainty -hold 8 [get_clocks clk_half_out]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter_out]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter_out]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_mode low selects clk_core and the divider at the three root muxes.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low leaves every clock gate to its own enable and every scan flop on its data pin.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has only a typical view and takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl

# WEST RETIRE BUSES
set core_outside [at_mean_arrival clk_core]
set retire_ports [get_ports {rt0_* rt1_* rt2_* rt3_*}]
set_input_delay {*}$core_outside -max 450 $retire_ports
set_input_delay {*}$core_outside -min 0 $retire_ports

# SOUTH AXI AND SIDEBAND
# The cluster launches and samples these ports on clk_half_out, so each budget counts
# from that clock's edge at its pin, which follows the clk_half register clocks (the
# specification's timing budgets give both arrivals).
set south_inputs [get_ports -filter "direction == input" {axi_* sb_*}]
set south_outputs [get_ports -filter "direction == output" {axi_* sb_*}]
set_input_delay -clock clk_half_out -max 1000 $south_inputs
set_input_delay -clock clk_half_out -min 0 $south_inputs
set_output_delay -clock clk_half_out -max 1000 $south_outputs
set_output_delay -clock clk_half_out -min 0 $south_outputs

# EAST PHY LANES
# The budget counts from the forwarded clock at its pin, where the PHY samples the lanes.
set phy_ports [get_ports {phy_lane0* phy_lane1* phy_lane2* phy_lane3* phy_valid*}]
set_output_delay -clock clk_quarter_out -max 1600 $phy_ports
set_output_delay -clock clk_quarter_out -min 0 $phy_ports

# RESETS
# The reset pins are asynchronous and reach only the first stage of their synchronizers.
# The bound keeps the wire from each pin within one clk_core period of that stage.
set reset_ports [get_ports {rst_n rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# A synchronizer has no hold requirement against a pin that can change at any time.
set_false_path -hold -from $reset_ports

# SCAN PORTS
# scan_in moves only in shift mode and is bounded here like a reset pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# A static pin has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# scan_out is read only in shift mode and is bounded here rather than budgeted.
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# Nothing samples scan_out in this mode and it has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]
