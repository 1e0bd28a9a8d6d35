# Writes the clock arrival at every register and macro clock pin, and every pair of
# registers that a data path joins, for clock_report.py. The design must be loaded,
# constrained with propagated clocks and given parasitics.

proc active_edge_arrival {pin clock edge} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex [expr {$edge eq "fall" ? "fall" : "rise"}] max]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set waveform [$clock waveform]
    set edge_time [lindex $waveform [expr {$edge eq "fall" ? 1 : 0}]]
    return [format %.2f [expr {([$path arrival] - $edge_time) * 1e12}]]
}

proc write_clock_arrivals {file divided {spares {}}} {
    set block [ord::get_db_block]
    set handle [open $file w]

    # The registers behind the divided clocks' source pins are the divider itself. Every
    # register clocked from the divider's own clock net is ahead of the trees with it.
    set dividers [dict create]
    set source_nets [dict create]
    foreach clock [get_clocks $divided] {
        foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
            if {![get_property $start is_port]} {
                set cell [get_cells -of_objects $start]
                dict set dividers [get_full_name $cell] 1
                foreach cell_pin [get_pins -of_objects $cell] {
                    if {[get_property $cell_pin is_register_clock]} {
                        dict set source_nets [get_full_name [get_nets -of_objects $cell_pin]] 1
                    }
                }
            }
        }
    }
    set domain [dict create]
    set block_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend block_masters [[$inst getMaster] getName]
        }
    }
    set sinks 0
    set macros [dict create]
    set seen [dict create]
    set falling [dict create]
    foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }
    # Spare flops have their clock pin tied, so no clock may reach them.
    set spare_cells [dict create]
    foreach cell $spares {
        dict set spare_cells $cell 1
    }
    set spare_pins 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        set name [get_full_name $pin]
        if {[dict exists $spare_cells [get_full_name [get_cells -of_objects $pin]]]} {
            if {[llength $clocks]} {
                error "spare flop pin $name is reached by [llength $clocks] clocks"
            }
            incr spare_pins
            continue
        }
        if {[llength $clocks] != 1} {
            error "$name is reached by [llength $clocks] clocks"
        }
        set clock [lindex $clocks 0]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {$master in $block_masters} {
            set kind macro
        } elseif {[dict exists $dividers $cell_name]} {
            set kind divider
        } elseif {[dict exists $source_nets [get_full_name [get_nets -of_objects $pin]]]} {
            set kind source
        } else {
            set kind register
        }
        if {$kind eq "macro"} {
            dict set macros $cell_name 1
        }
        set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
        puts $handle [join [list sink $kind $name [get_name $clock] $edge \
            [active_edge_arrival $pin $clock $edge]] \t]
        dict set domain [get_full_name [get_cells -of_objects $pin]] [get_name $clock]
        dict set seen $name 1
        incr sinks
    }

    # A macro clock pin that has only setup and hold checks (the write clock) is no
    # register clock to the timer. Every input of a macro that a clock reaches is a
    # clock sink; the macro's checks are on the rising edge.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set name [get_full_name $pin]
            set clocks [get_property $pin clocks]
            if {[dict exists $seen $name] || ![llength $clocks]} {
                continue
            }
            if {[llength $clocks] != 1} {
                error "$name is reached by [llength $clocks] clocks"
            }
            set clock [lindex $clocks 0]
            puts $handle [join [list sink macro $name [get_name $clock] rise \
                [active_edge_arrival $pin $clock rise]] \t]
            dict set seen $name 1
            incr sinks
        }
    }

    # Pairs are found backwards from each register's data pin, through the arcs that the
    # timer uses in this mode, to the registers that launch onto it. Scan data pins are
    # written apart, because they carry data only in shift mode. A macro's two clock pins
    # are judged in their trees, so its data pins make no pairs here.
    set pairs 0
    set scan_pairs 0
    foreach {pin_name kind} {D data SI scan} {
        foreach pin [get_pins -hierarchical */$pin_name] {
            set capture [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $domain $capture] || [dict exists $macros $capture]} {
                continue
            }
            set launches [dict create]
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {[get_property $start is_port]} {
                    continue
                }
                set launch [get_full_name [get_cells -of_objects $start]]
                if {[dict exists $domain $launch] && ![dict exists $macros $launch]} {
                    dict set launches $launch 1
                }
            }
            foreach launch [dict keys $launches] {
                puts $handle [join [list pair $launch $capture $kind] \t]
                if {$kind eq "data"} {
                    incr pairs
                } else {
                    incr scan_pairs
                }
            }
        }
    }
    close $handle
    puts "Clock arrivals: $sinks sinks, $spare_pins spare flop clock pins reached by no clock"
    puts "Clock arrivals: $sinks clock pins, $pairs data pairs and $scan_pairs scan pairs in $file"
}
