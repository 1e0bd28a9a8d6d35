# Hold repair in two passes. Every path is repaired to the block's own margin first.
# The paths that start or end at a port are then repaired to the wider port margin
# alone, because the cluster's clock and wires add to those and to no path inside the
# block (run 11). The paths between registers are set aside by a hold exception that
# lives only in this session.
proc repair_hold {margin port_margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin
    if {$port_margin > $margin} {
        set starts [all_registers -clock_pins]
        set ends [all_registers -data_pins]
        set_false_path -hold -from $starts -to $ends
        repair_timing -hold -hold_margin $port_margin
        unset_path_exceptions -hold -from $starts -to $ends
    }
    set_dont_use $::env(HOLD_CELLS)
}
