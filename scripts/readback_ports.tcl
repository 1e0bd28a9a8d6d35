# Slack of each given endpoint in the read-back of the hand-off views at one corner. The
# endpoints come one a line as side, endpoint and sign-off's slack in ps, and each line
# is written back with the read-back's slack beside it. An endpoint that is not found
# stops the script.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set endpoints [open $::env(ENDPOINTS)]
set out [open $::env(OUT_FILE) w]
while {[gets $endpoints line] >= 0} {
    lassign [split $line \t] side name signoff
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "no pin or port $name"
    }
    puts $out [join [list $side $name $signoff [get_property $pin slack_$side]] \t]
}
close $out
close $endpoints
