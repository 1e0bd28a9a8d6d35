# FLOORPLAN
export CORE_UTILIZATION ?= 53
export CORE_ASPECT_RATIO ?= 1.8
export CORE_MARGIN ?= 2.16
# Standard cell area in um2 that sizes the outline at CORE_UTILIZATION. It is the frozen
# netlist's (release 1.3, after the scan swap), so a later revision keeps its outline,
# 102.06 x 183.60 um, and starts at a higher utilization. Empty sizes the outline from the
# netlist itself.
export OUTLINE_CELL_AREA ?= 4597
export PLACE_SITE ?= asap7sc7p5t
# Lengths in um. The channel west of each macro holds its pins' wires and its input
# registers, and the keep-out at the pin edge stays free of cells.
export MACRO_CHANNEL ?= 6.0
export MACRO_PIN_KEEPOUT ?= 1.08
export MACRO_HALO ?= 1.08
export STRIP_DENSITY ?= 50
export STRIP_MIN_WIDTH ?= 5.4
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_L
# Taps repeat every twice this distance in a row, offset by half in the next row.
export TAPCELL_DISTANCE ?= 25
export IO_PLACER_H ?= M4
export IO_PLACER_V ?= M5

# POWER GRID
export PDN_RAIL_WIDTH ?= 0.018
export PDN_M5_WIDTH ?= 0.12
export PDN_M5_PITCH ?= 5.4
# M6 straps are half as dense as the kit's own grid, because M6 is the only free
# horizontal layer over the macros and carries their read data east.
export PDN_M6_WIDTH ?= 0.288
export PDN_M6_PITCH ?= 10.8
# The M7 and M9 pitches follow the macro columns (flow/pdn.tcl). M8 crosses each macro
# band three times.
export PDN_M7_WIDTH ?= 0.544
export PDN_M8_WIDTH ?= 1.6
export PDN_M8_PITCH ?= 10.8
export PDN_M9_WIDTH ?= 1.6
export PDN_MACRO_M5_PITCH ?= 2.16
# Distance in um by which the core straps keep clear of a macro.
export PDN_MACRO_HALO ?= 0.2

# PLACEMENT
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export MAX_SUPPLY_LAYER ?= M9
export PLACE_DENSITY ?= 0.62
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*
export SCAN_CHAINS ?= 16
export SCAN_ENABLE_FANOUT ?= 24
export SCAN_ENABLE_BUFFER ?= BUFx4_ASAP7_75t_L

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, and times are in ps. The
# leaf slew aim keeps the clock pins under the kit's 60 ps at the typical corner.
export CLOCK_WIRE_LAYER ?= M5
export CLOCK_MUX_CELL ?= AO22x2_ASAP7_75t_L
export CLOCK_MUX_SCAN_PIN ?= B1
export CLOCK_MUX_OUTPUT_PIN ?= Y
export CLOCK_ROOT_GATE ?= ICGx5_ASAP7_75t_L
# The macro clock pin loads 25 fF.
export CLOCK_MACRO_GATE ?= ICGx4_ASAP7_75t_L
export CLOCK_PORT_BUFFER ?= BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
# The two divider registers start both divided clocks, so their clock-to-output delay is
# in every divided-clock insertion and every crossing pair; the flow gives them the
# strongest scan flop (run 28).
export CLOCK_DIVIDER_FLOP ?= SDFHx4_ASAP7_75t_L
export CLOCK_BUFFERS ?= BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
# The clock unit's own registers of these clocks hang on a line of delay cells behind
# one leaf buffer (flow/cts.tcl). The clk_quarter tree spans 5 ps, narrower than the
# line's smallest step, and its three unit registers stay in the tree.
export CLOCK_UNIT_LINE_CLOCKS ?= clk_core clk_half
export CLOCK_UNIT_LEAF ?= BUFx4_ASAP7_75t_L
export CLOCK_UNIT_LINE_CELLS ?= HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
export CLOCK_MAX_SKEW ?= 40
export CLOCK_MAX_SLEW ?= 55
# The balance ahead of the clk_core tree trades its insertion delay against the worst
# crossing pair, up to the specification's limits, from the estimate after the tree.
# Against that estimate, routing moved the latest clk_core register by -16.3 to -11.6 ps
# and the worst crossing pair by -4.4 to +8.3 ps (runs 10, 11, 21, 22 and 23), so the
# balance counts the least of the first and the most of the second.
export CLOCK_CORE_INSERTION_LIMIT ?= 350
export CLOCK_PAIR_SKEW_LIMIT ?= 80
export CLOCK_INSERTION_ROUTING ?= -11.6
export CLOCK_PAIR_ROUTING ?= 8.3
# Cells that the balance may put in. The delay cell gives the coarse step and the
# buffers the fine ones.
export CLOCK_BALANCE_CELLS ?= HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L

# TIMING REPAIR
export SETUP_MARGIN ?= 0
# Hold is repaired to 10 ps on the paths inside the block, which covers the gap between
# the flow's estimates and sign-off's extraction (run 09 kept +5.9 ps at the fast corner).
# The paths from and to the ports take 20 ps, because the cluster's clock tree and wires
# move them and no path inside the block (run 11).
export HOLD_MARGIN ?= 10
export PORT_HOLD_MARGIN ?= 20
export SHIFT_HOLD_MARGIN ?= 10
export HOLD_DELAY_CELL ?= HB4xp67_ASAP7_75t_L
export HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
# Clock trunks keep to M5 and above, as the tree was estimated. Leaf nets take the
# signal layers.
export MIN_CLOCK_ROUTING_LAYER ?= M5
export MACRO_PIN_LAYER ?= M4
export MACRO_PIN_VIA_CLEARANCE ?= 0.072
export FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export DETAILED_ROUTE_ITERATIONS ?= 64
# The routed tree is evened in up to this many rounds, each judged against this skew
# bound in ps, and hold is then repaired to its own margin in ps (flow/route.tcl).
export CLOCK_ROUTED_SKEW ?= 20
export CLOCK_ROUTED_ROUNDS ?= 4
export ROUTED_HOLD_MARGIN ?= 5
# Clock gates, from the weakest, that the latest pin of a routed clock may have sized up.
export CLOCK_GATE_SIZES ?= ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
