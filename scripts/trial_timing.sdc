# The cluster's view of the block at the trial top, where the block is its timing model.
# In the flat read-back the block's own constraints set the clocks, drivers and loads, and
# only the budgets below are added beside them.
set flat [expr {[info exists ::trial_flat] && $::trial_flat}]

if {!$flat} {
    # CLK_CORE
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    set_clock_uncertainty -setup 30 [get_clocks clk_core]
    set_clock_uncertainty -hold 8 [get_clocks clk_core]

    # FORWARDED CLOCKS
    # The model's arcs from clk_core to these pins give both clocks their latency.
    create_generated_clock -name clk_half_out -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 3 5} [get_pins u_te/clk_half_out]
    create_generated_clock -name clk_quarter_out -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 5 9} [get_pins u_te/clk_quarter_out]
    set_clock_uncertainty -setup 60 [get_clocks clk_half_out]
    set_clock_uncertainty -hold 8 [get_clocks clk_half_out]
    set_clock_uncertainty -setup 120 [get_clocks clk_quarter_out]
    set_clock_uncertainty -hold 8 [get_clocks clk_quarter_out]
    set_propagated_clock [all_clocks]

    # DRIVERS AND LOADS
    # No derate is set, because the model's arcs already hold the block's own.
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# EAST PHY LANES
set phy_ports [get_ports {phy_lane0* phy_lane1* phy_lane2* phy_lane3* phy_valid*}]
set_output_delay -add_delay -clock clk_quarter_out -max 1600 $phy_ports
set_output_delay -add_delay -clock clk_quarter_out -min 0 $phy_ports

# SOUTH AXI AND SIDEBAND
# The cluster clocks these ports with clk_half_out, so the budgets count from its edge at
# the block's pin, as the block's own constraints state them.
set south_inputs [get_ports -filter "direction == input" {axi_* sb_*}]
set south_outputs [get_ports -filter "direction == output" {axi_* sb_*}]
set_input_delay -add_delay -clock clk_half_out -max 1000 $south_inputs
set_input_delay -add_delay -clock clk_half_out -min 0 $south_inputs
set_output_delay -add_delay -clock clk_half_out -max 1000 $south_outputs
set_output_delay -add_delay -clock clk_half_out -min 0 $south_outputs

# RESETS AND SCAN PORTS
# The block's exceptions, stated again at the top, because a timing model cannot hold
# them. Each pin is bounded within one clk_core period, and none has a hold requirement.
set reset_ports [get_ports {rst_n rst_core_n rst_half_n rst_quarter_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
