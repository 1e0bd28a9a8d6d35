foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/port_nets.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# OpenROAD's extractor with the kit's rules, which is the one that sign-off runs. The
# router's own extractor puts about 8% more capacitance on the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
