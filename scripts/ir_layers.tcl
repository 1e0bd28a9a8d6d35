read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# Sheet resistance of each metal in ohm per square and of each cut in ohm, as the
# sign-off run applies them.
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# POWER
# Each instance's power from the sign-off run's table, and the specification's 2.0 mW
# on every macro.
set watts [dict create]
set table [open $::env(POWER_FILE)]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[string is double -strict $total]} {
        dict set watts $name [expr {$total + ($cell eq $::env(MACRO) ? $::env(MACRO_MW) * 1e-3 : 0.0)}]
    }
}
close $table
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr powered
    }
}
if {$powered == 0} {
    error "no instance of $::env(ODB_FILE) is named in $::env(POWER_FILE)"
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

# SENSITIVITY
# The drop again with one layer at a hundredth of its resistance: what the drop loses
# is that layer's share.
proc set_resistance {scaled} {
    global ohms tech
    dict for {layer value} $ohms {
        set cut [string match V* $layer]
        set factor [expr {$layer in $scaled || ($cut && "cuts" in $scaled) ? 0.01 : 1.0}]
        [$tech findLayer $layer] setResistance [expr {$value * $factor}]
    }
}

foreach net {VDD VSS} {
    foreach case {none M1 M2 M4 M5 M6 M7 M8 M9 cuts} {
        set_resistance [list $case]
        puts "CASE $net $case"
        analyze_power_grid -net $net
    }
}
