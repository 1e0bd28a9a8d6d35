set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# FORWARDED CLOCKS
# Both forwarded ports carry scan_clk through the root muxes in this mode.
create_generated_clock -name clk_half_out -source [get_pins u_clocks/u_half_mux/u_cell/Y] \
    -master_clock scan_clk -divide_by 1 [get_ports clk_half_out]
create_generated_clock -name clk_quarter_out -source [get_pins u_clocks/u_quarter_mux/u_cell/Y] \
    -master_clock scan_clk -divide_by 1 [get_ports clk_quarter_out]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_mode high puts scan_clk on all three root muxes and bypasses the divider.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester drives and strobes every other pin on scan_clk with the same budget.
set data_inputs [get_ports -filter "direction == input" {rt0_* rt1_* rt2_* rt3_* axi_* sb_*}]
set data_outputs [get_ports -filter "direction == output" {phy_lane* phy_valid* axi_* sb_*}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# RESETS
# The reset pins are asynchronous and reach only the first stage of their synchronizers.
# The bound keeps the wire from each pin within a tenth of the scan_clk period.
set reset_ports [get_ports {rst_n rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# A synchronizer has no hold requirement against a pin that can change at any time.
set_false_path -hold -from $reset_ports
