foreach name {MODE CORNER LIB_FILES PORTS_FILE TRIAL_SDC OUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set flat [expr {$::env(MODE) eq "flat"}]

# DESIGN
# The model at the trial top, or the block's netlist and parasitics with its own
# constraints, one corner a session.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    source $::env(SDC_FILE)
    set pin_prefix ""
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TRIAL_TOP)
    set pin_prefix $::env(INSTANCE)/
}
set ::trial_flat $flat
source $::env(TRIAL_SDC)

# PORTS
# Each line of the ports file: port, group (related, bounded or clock), the forwarded clock
# and the clock that it stands for.
set ports {}
set handle [open $::env(PORTS_FILE)]
while {[gets $handle line] >= 0} {
    lappend ports [split $line \t]
}
close $handle
if {![llength $ports]} {
    error "$::env(PORTS_FILE) lists no port"
}

set out [open $::env(OUT_FILE) w]

# Worst slack of a port on one side, checked to be against its forwarded clock or, with
# no clock given, its path delay bound. A port that has no path on that side gives none.
proc port_slack {port side clock} {
    set output [expr {[get_property $port direction] eq "output"}]
    if {$output} {
        set end [lindex [find_timing_paths -path_delay $side -to $port] 0]
    } else {
        set end [lindex [find_timing_paths -path_delay $side -from $port] 0]
    }
    if {$end eq ""} {
        return none
    }
    if {$clock eq ""} {
        set match [$end is_path_delay]
    } else {
        set against [expr {$output ? [$end target_clk] : [get_property $end startpoint_clock]}]
        set match [expr {$against ne "" && [get_name $against] eq $clock}]
    }
    if {!$match} {
        error "[get_full_name $port]: the worst $side path is not against [expr {$clock eq "" ? "its bound" : $clock}]"
    }
    return [format %.3f [expr {[$end slack] * 1e12}]]
}

foreach entry $ports {
    lassign $entry name group forwarded master
    if {$group eq "clock"} {
        continue
    }
    set port [get_ports $name]
    if {$port eq ""} {
        error "no port $name"
    }
    set clock [expr {$group eq "bounded" ? "" : $forwarded}]
    foreach side {max min} {
        puts $out [join [list $name $side [port_slack $port $side $clock]] \t]
    }
}

# FORWARDED CLOCKS
# Rising arrival at the block's pin, early and late.
foreach entry $ports {
    lassign $entry name group clock
    if {$group ne "clock"} {
        continue
    }
    set pin [expr {$flat ? [get_ports $name] : [get_pins $pin_prefix$name]}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "unparsed arrival of $clock: $text"
    }
    puts $out [join [list $name early [format %.3f $early]] \t]
    puts $out [join [list $name late [format %.3f $late]] \t]
}
close $out
puts "trial timing: [llength $ports] ports written to $::env(OUT_FILE)"
