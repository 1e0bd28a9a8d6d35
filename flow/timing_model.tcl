source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(PNR_DIR)/final.odb
source $::env(FLOW_DIR)/port_nets.tcl

# ONE CORNER
# Only this corner's libraries are loaded. With several corners in one session every
# model takes the slow clock-to-output, which hides hold at the top.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The constraints leave out the port driving cell, which the model would otherwise add
# into every arc from the clock port.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set corner $::env(CORNER)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_FILE)
