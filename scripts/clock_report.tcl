source [file join [file dirname [info script]] clock_arrivals.tcl]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {$::env(PARASITICS) eq "extracted"} {
    # The timer takes extracted parasitics only through a SPEF file.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef [file rootname $::env(ARRIVALS_FILE)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_clock_arrivals $::env(ARRIVALS_FILE) {clk_half clk_quarter} [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : {}}]
