# Times the hand-off netlist, parasitics and functional constraints again in OpenSTA, at
# one corner (a session each, so that no corner's delays reach another's figures), and
# prints the figures that the integration notes quote: worst setup and hold slack, the
# forwarded clocks' rising arrival at their pins (early and late), the mean clk_core
# register clock, and the worst hold slack of the lanes at their pins. With MODE=shift and
# the shift constraints it prints the worst setup and hold slack of that mode alone.
# Needs CORNER, LIB_FILES, NETLIST, SPEF_FILE, SDC_FILE, SDC_HELPER and TOP. Any figure
# that cannot be read stops the script with an error.

foreach name {CORNER LIB_FILES NETLIST SPEF_FILE SDC_FILE SDC_HELPER TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SDC_HELPER)

proc figure {name value} {
    if {$value eq "" || ![string is double -strict $value]} {
        error "no value for $name"
    }
    puts [format "%s %s %.1f" $::env(CORNER) $name $value]
}

# Worst slack of the whole design, in the session's time unit (ps).
proc worst {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Early and late rising arrival of a forwarded clock at its port, from its own clock tag.
proc port_rise {port} {
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
    set head "($port ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "unparsed arrival at $port: $text"
    }
    return [list $early $late]
}

# Shift mode is given by its constraints alone, and is read back for its worst slack.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    figure shift_setup_slack_ps [worst max]
    figure shift_hold_slack_ps [worst min]
    exit
}

figure setup_slack_ps [worst max]
figure hold_slack_ps [worst min]
foreach port {clk_half_out clk_quarter_out} {
    lassign [port_rise $port] early late
    figure ${port}_early_ps $early
    figure ${port}_late_ps $late
}
figure mean_clk_core_register_ps [mean_clock_arrival clk_core]

set lanes [get_ports {phy_lane* phy_valid*}]
if {[llength $lanes] == 0} {
    error "no lane ports"
}
set path [lindex [find_timing_paths -path_delay min -to $lanes -group_path_count 1] 0]
if {$path eq ""} {
    error "no hold path to the lane ports"
}
figure lane_hold_slack_ps [get_property $path slack]
