source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(PNR_DIR)/final.odb
source $::env(FLOW_DIR)/port_nets.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# The port budgets follow the routed clock tree, so the parasitics are read before the
# constraints, and every budget is written out with the reference pin it resolved to.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUT_FILE)
