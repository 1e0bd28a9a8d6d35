set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(PNR_DIR)/final.odb
source $::env(FLOW_DIR)/port_nets.tcl

# NETLIST
# Fillers, taps and decaps carry no function, and the top takes them from the GDS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$::env(TOP).v

