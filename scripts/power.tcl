foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] sim port_nets.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The timer takes extracted parasitics only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation -report_unannotated

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_activity_annotation

# POWER
puts "POWER DESIGN"
report_power -digits 6
puts "POWER MACROS"
report_power -digits 6 -instances [get_cells -filter "ref_name == $::env(MACRO_MASTER)"]
puts "POWER END"
