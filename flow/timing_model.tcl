source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(HANDOFF_THREADS)

# HAND-OFF VIEWS
# The model is timed from the hand-off netlist and parasitics, which are what sign-off
# times. Only this corner's libraries are loaded. With several corners in one session
# every model takes the slow clock-to-output, which hides hold at the top.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)

# The constraints leave out the port driving cell, which the model would otherwise add
# into every arc from the clock port.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set corner $::env(CORNER)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_FILE)

# FIGURES
# The model writer leaves out the forwarded clocks and the exceptions. The figures that
# their arcs need are measured in this session, and the model script adds the arcs.
set figures [open $::env(FIGURES_FILE) w]
fconfigure $figures -buffering line
puts $figures "# corner $::env(CORNER)"

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# A forwarded clock is a generated clock on an output port. Its master is the one clock
# of the same period and waveform that has no port of its own.
set forwarded {}
set others {}
foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
        dict set forwarded [get_name $clock] [get_full_name $port]
    } else {
        lappend others $clock
    }
}
if {![dict size $forwarded]} {
    error "no generated clock on an output port"
}
set stands_for {}
dict for {name port} $forwarded {
    set clock [get_clocks $name]
    set masters {}
    foreach other $others {
        if {[$other period] == [$clock period] && [$other waveform] eq [$clock waveform]} {
            lappend masters [get_name $other]
        }
    }
    if {[llength $masters] != 1} {
        error "forwarded clock $name matches [llength $masters] clocks by period and waveform: $masters"
    }
    dict set stands_for [lindex $masters 0] $name
    dict set stands_for $name $name
    puts $figures [join [list clock $name $port [lindex $masters 0] [ps [$clock period]]] \t]
}

# PORTS
# Ports timed against a forwarded clock or its master are related to the forwarded clock.
# Ports under set_max_delay keep their bound, latency left out, as the constraints state.
set related {}
set masters {}
set bounded {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [dict values $forwarded]} {
        continue
    }
    if {[get_property $port direction] eq "output"} {
        set end [lindex [find_timing_paths -path_delay max -to $port] 0]
        if {$end eq ""} {
            continue
        }
        set clock [$end target_clk]
    } else {
        set end [lindex [find_timing_paths -path_delay max -from $port] 0]
        if {$end eq ""} {
            continue
        }
        set clock [get_property $end startpoint_clock]
    }
    if {[$end is_path_delay]} {
        dict set bounded $name [get_property $port direction]
    } elseif {$clock ne "" && [dict exists $stands_for [get_name $clock]]} {
        dict set related $name [dict get $stands_for [get_name $clock]]
        dict set masters $name [get_name $clock]
    }
}

# Each related port is timed once more against its forwarded clock at the pin, with no
# budget and no uncertainty, so that the figures hold only the block's own delays. A
# budget on another clock keeps its delay, which the timer cannot replace where it has a
# reference pin, and its checks on the port are cut by a false path. A budget on the
# forwarded clock itself is replaced, because an added delay on the same clock edge
# merges with it and keeps the larger.
set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $related {
    set port [get_ports $name]
    set master [dict get $masters $name]
    set add [expr {$master eq $clock ? {} : {-add_delay}}]
    if {[get_property $port direction] eq "output"} {
        set_output_delay {*}$add 0 -clock $clock -max $port
        set_output_delay -add_delay 0 -clock $clock -min $port
        if {$master ne $clock} {
            set_false_path -to [get_clocks $master] -through $port
        }
    } else {
        set_input_delay {*}$add 0 -clock $clock -max $port
        set_input_delay -add_delay 0 -clock $clock -min $port
        if {$master ne $clock} {
            set_false_path -from [get_clocks $master] -through $port
        }
    }
}

# Slack, margin and data arrival of the worst path of a port on one side, checked to be
# against the expected clock. The figures are read at once, because the next search
# frees the path and a later call on it crashes the timer.
proc port_end {port side clock} {
    if {[get_property $port direction] eq "output"} {
        set end [lindex [find_timing_paths -path_delay $side -to $port] 0]
        set against [expr {$end eq "" ? "" : [$end target_clk]}]
    } else {
        set end [lindex [find_timing_paths -path_delay $side -from $port] 0]
        set against [expr {$end eq "" ? "" : [get_property $end startpoint_clock]}]
    }
    if {$end eq ""} {
        error "[get_full_name $port] has no $side path"
    }
    if {$clock eq "" ? ![$end is_path_delay] : ($against eq "" || [get_name $against] ne $clock)} {
        error "[get_full_name $port]: the worst $side path is not against [expr {$clock eq "" ? "its bound" : $clock}]"
    }
    set edge [$end target_clk_edge]
    set capture [expr {$edge in {"" NULL} ? "" : [dict get {^ rising v falling} [$edge transition]]}]
    return [dict create slack [$end slack] margin [$end margin] arrival [$end data_arrival_time] capture $capture]
}

# Worst slack of a related port on one side, in ps, read at the port itself. A search for
# each port's paths at every slew and load takes minutes, so the first figure of each
# port is also taken from its worst path, which must be against its clock and agree.
proc port_slack {port side clock first} {
    set slack [get_property $port slack_$side]
    if {$first} {
        set end [port_end $port $side $clock]
        if {[get_property $port direction] eq "output" && [dict get $end margin] != 0} {
            error "[get_full_name $port] keeps an output delay against $clock, which these figures do not allow for"
        }
        if {abs([ps [dict get $end slack]] - $slack) > 0.01} {
            error "[get_full_name $port]: $side slack $slack ps at the port, [ps [dict get $end slack]] ps on its worst path"
        }
    }
    return $slack
}

# Inputs, over a range of input slews: setup and hold constraint against the forwarded
# edge at the pin, or the bound, which covers the data path and the setup of the register
# at its end, with the clock edge of that register. The top checks a related port one
# period after the forwarded edge, or at the same edge for hold, so each figure is the
# one that gives the block's slack there.
set input_slews {0 10 20 40 80 160 320}
set inputs {}
dict for {name clock} $related {
    if {[get_property [get_ports $name] direction] eq "input"} {
        dict set inputs $name $clock
    }
}
dict for {name direction} $bounded {
    if {$direction eq "input"} {
        dict set inputs $name ""
    }
}
foreach slew $input_slews {
    set_input_transition $slew [get_ports [dict keys $inputs]]
    dict for {name clock} $inputs {
        set port [get_ports $name]
        if {$clock eq ""} {
            set end [port_end $port max ""]
            puts $figures [join [list bound $name input $slew [ps [expr {[dict get $end arrival] + [dict get $end margin]}]] \
                [dict get $end capture]] \t]
            continue
        }
        set first [expr {$slew == [lindex $input_slews 0]}]
        set setup [port_slack $port max $clock $first]
        set hold [port_slack $port min $clock $first]
        set period [ps [[get_clocks $clock] period]]
        puts $figures [join [list related $name input $clock $slew [format %.3f [expr {$period - $setup}]] \
            [format %.3f [expr {-$hold}]]] \t]
    }
}
set_input_transition 0 [get_ports [dict keys $inputs]]

# Gap between the earliest and the latest arrival at a port over all its clocks, the
# wider of rise and fall, in ps.
proc arrival_spread {port} {
    with_output_to_variable text [list report_arrival -digits 3 $port]
    set times {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\(\S+ [\^v]\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)$} [string trim $line] \
                -> rise_early rise_late fall_early fall_late]} {
            error "unparsed arrival at [get_full_name $port]: $line"
        }
        dict lappend times rise_early $rise_early
        dict lappend times rise_late $rise_late
        dict lappend times fall_early $fall_early
        dict lappend times fall_late $fall_late
    }
    if {![dict size $times]} {
        error "no arrival at [get_full_name $port]"
    }
    set gaps [lmap edge {rise fall} {
        expr {[tcl::mathfunc::max {*}[dict get $times ${edge}_late]] - [tcl::mathfunc::min {*}[dict get $times ${edge}_early]]}
    }]
    return [tcl::mathfunc::max {*}$gaps]
}

# Outputs, over a range of pin loads: the late and early delay from the forwarded edge at
# the pin, or the bound, with the port's slews. The early delay of a bounded output, which
# has no hold check, is the bound less the spread of the port's arrival.
set output_loads {2.5 5 10 20 40 80}
set outputs {}
dict for {name clock} $related {
    if {[get_property [get_ports $name] direction] eq "output"} {
        dict set outputs $name $clock
    }
}
dict for {name direction} $bounded {
    if {$direction eq "output"} {
        dict set outputs $name ""
    }
}
# The timer keeps each net's parasitics reduced for the load that it had when they were
# first used, so the parasitics are read again after every change of load.
foreach load $output_loads {
    set_load $load [get_ports [dict keys $outputs]]
    read_spef $::env(SPEF_FILE)
    dict for {name clock} $outputs {
        set port [get_ports $name]
        set slews [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
            format %.3f [get_property $port $property]
        }]
        if {$clock eq ""} {
            set end [port_end $port max ""]
            set spread [arrival_spread $port]
            set late [expr {[dict get $end arrival] + [dict get $end margin]}]
            puts $figures [join [concat [list bound $name output $load [ps $late] \
                [format %.3f [expr {[ps $late] - $spread}]]] $slews] \t]
            continue
        }
        set first [expr {$load == [lindex $output_loads 0]}]
        set setup [port_slack $port max $clock $first]
        set hold [port_slack $port min $clock $first]
        set period [ps [[get_clocks $clock] period]]
        puts $figures [join [concat [list related $name output $clock $load [format %.3f [expr {$period - $setup}]] \
            [format %.3f $hold]] $slews] \t]
    }
}

# FORWARDED CLOCK DELAYS
# Rising and falling arrival of each forwarded clock at its pin after the clk_core edge
# that makes it, early and late, with its slew, over a grid of clock input slews and pin
# loads. The clock input has no driving cell here, as in the rest of the model.
set clock_inputs {}
foreach clock $others {
    if {![$clock is_generated]} {
        lappend clock_inputs [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
    }
}
if {[llength $clock_inputs] != 1} {
    error "expected one clock input, found [llength $clock_inputs]"
}
set clock_input [lindex $clock_inputs 0]
puts $figures [join [list input [get_full_name $clock_input]] \t]
set input_slews {0 10 20 40 80 160 320}
set pin_loads {2.5 5 10 20 40 80}
# The timer does not carry a new slew at the clock input into the clock's arrivals, so
# the delays are computed afresh after every change of slew, and the parasitics are read
# again after every change of load.
foreach load $pin_loads {
    dict for {name port} $forwarded {
        set_load $load [get_ports $port]
    }
    set_input_transition [lindex $input_slews 0] $clock_input
    read_spef $::env(SPEF_FILE)
    foreach slew $input_slews {
        if {$slew != [lindex $input_slews 0]} {
            set_input_transition $slew $clock_input
            sta::delays_invalid
        }
        dict for {name port} $forwarded {
            set clock [get_clocks $name]
            lassign [lmap edge [$clock waveform] { expr {$edge * 1e12} }] rise_edge fall_edge
            with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
            set times {}
            foreach {mark kind edge} [list ^ r $rise_edge v f $fall_edge] {
                set at [string first "($name $mark) " $text]
                if {$at < 0} {
                    error "no arrival of $name at $port: $text"
                }
                set line [lindex [split [string range $text $at end] \n] 0]
                if {![regexp "$kind (-?\[0-9.\]+):(-?\[0-9.\]+)" [string range $line [string length "($name $mark)"] end] \
                        -> early late]} {
                    error "unparsed arrival at $port: $line"
                }
                lappend times [format %.3f [expr {$early - $edge}]] [format %.3f [expr {$late - $edge}]]
            }
            set pin [get_ports $port]
            foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
                lappend times [format %.3f [get_property $pin $property]]
            }
            puts $figures [join [concat [list forwarded $name $slew $load] $times] \t]
        }
    }
}
close $figures
