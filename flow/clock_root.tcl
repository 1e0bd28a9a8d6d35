proc buffer_port_beside {port driver master_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $port"
    }
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port}_buffer]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${port}_pin]
    $bterm disconnect
    $bterm connect $pin_net
    # The old net keeps the port's name otherwise, and a netlist written from the
    # database would then join it to the port again.
    $net rename ${port}_root
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
}

# Walks back from an input pin over buffers and inverters to the register behind it.
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "no register drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Returns each macro clock gate with the register that enables it: the gate drives a
# macro clock pin, and its enable comes from the macro's own falling-edge input register.
proc macro_clock_gates {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_register_clock]} {
                continue
            }
            set gate [[[$iterm getNet] getFirstOutput] getInst]
            if {[$gate findITerm ENA] eq "NULL" || [$gate findITerm CLK] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
            }
            lappend pairs $gate [driving_register [$gate findITerm ENA]]
        }
    }
    if {![llength $pairs]} {
        error "found no macro clock gates"
    }
    return $pairs
}

proc mean_arrival {clocks} {
    set total 0.0
    set count 0
    set latest 0.0
    foreach pin [all_registers -edge_triggered -rise_clock $clocks -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set arrival [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    if {!$count} {
        error "no registers on $clocks"
    }
    return [list [expr {$total / $count}] $latest]
}

# Inserts a cell ahead of the given pins, and takes it out again unless the test,
# run after the insertion, holds. Returns whether the cell stays.
proc try_delay_cell {pins master_name name test} {
    set cell [insert_buffer -buffer_cell $master_name -load_pins $pins -buffer_name $name -net_name $name]
    set cell_name [get_full_name $cell]
    estimate_parasitics -placement
    if {[uplevel 1 $test]} {
        return 1
    }
    if {$cell_name eq ""} {
        error "no name for the delay cell just inserted"
    }
    remove_buffers $cell_name
    if {[[ord::get_db_block] findInst $cell_name] ne "NULL"} {
        error "the delay cell $cell_name could not be taken out"
    }
    estimate_parasitics -placement
    return 0
}

# The delay that one cell adds ahead of the given pin to the mean clk_core register
# arrival. The cell is taken out again.
proc delay_step {pin master_name} {
    set before [lindex [mean_arrival [get_clocks clk_core]] 0]
    try_delay_cell $pin $master_name delay_step {
        set ::measured_mean [lindex [mean_arrival [get_clocks clk_core]] 0]
        expr 0
    }
    return [expr {$::measured_mean - $before}]
}

# Each register clock pin of a clock with its active edge and that edge's time. Falling
# edge registers count from the falling edge, as the clock report counts them.
proc register_edges {clock} {
    set edges {}
    set waveform [[get_clocks $clock] waveform]
    foreach edge {rise fall} time $waveform {
        foreach pin [all_registers -edge_triggered -${edge}_clock [get_clocks $clock] -clock_pins] {
            dict set edges [get_full_name $pin] [list $edge $time]
        }
    }
    return $edges
}

# Clock arrival at a register clock pin from its active edge, in ps.
proc edge_arrival {pin edge time} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [expr {([[sta::vertex_worst_arrival_path_rf $vertex $edge max] arrival] - $time) * 1e12}]
}

proc latest_arrival {edges} {
    set latest 0.0
    dict for {pin edge} $edges {
        set latest [expr {max($latest, [edge_arrival $pin {*}$edge])}]
    }
    return $latest
}

# The register pairs that cross between clk_core and a divided clock, each as its launch
# and capture clock pin with their active edges. The pairs are found backwards from each
# data pin, as the clock report finds them. The divider registers are the divided clocks'
# source and are left out, as the report leaves them out.
proc crossing_pairs {divider_registers} {
    set domain {}
    foreach clock {clk_core clk_half clk_quarter} {
        dict for {pin edge} [register_edges $clock] {
            set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
            dict set domain $register [list $clock $pin {*}$edge]
        }
    }
    foreach register $divider_registers {
        dict unset domain [string map {\\ {}} [$register getName]]
    }
    set pairs {}
    foreach pin [get_pins -hierarchical */D] {
        set capture [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $domain $capture]} {
            continue
        }
        set capture_sink [dict get $domain $capture]
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                continue
            }
            set launch [get_full_name [get_cells -of_objects $start]]
            if {![dict exists $domain $launch]} {
                continue
            }
            set launch_sink [dict get $domain $launch]
            if {([lindex $launch_sink 0] eq "clk_core") != ([lindex $capture_sink 0] eq "clk_core")} {
                lappend pairs [lrange $launch_sink 1 end] [lrange $capture_sink 1 end]
            }
        }
    }
    if {![llength $pairs]} {
        error "no crossing register pairs"
    }
    return $pairs
}

# The largest difference in clock arrival over the crossing pairs, in ps.
proc worst_pair_skew {pairs} {
    set worst 0.0
    foreach {launch capture} $pairs {
        set skew [expr {abs([edge_arrival {*}$launch] - [edge_arrival {*}$capture])}]
        set worst [expr {max($worst, $skew)}]
    }
    return $worst
}

# The smaller of two margins: the latest clk_core register against its insertion limit,
# and the worst crossing pair against the skew limit. Each figure is the placement
# estimate plus the most that routing has added to it in earlier runs.
proc balance_margin {core_edges pairs} {
    set latest [latest_arrival $core_edges]
    set pair [worst_pair_skew $pairs]
    set insertion_margin [expr {$::env(CLOCK_CORE_INSERTION_LIMIT) - $latest - $::env(CLOCK_INSERTION_ROUTING)}]
    set pair_margin [expr {$::env(CLOCK_PAIR_SKEW_LIMIT) - $pair - $::env(CLOCK_PAIR_ROUTING)}]
    puts [format "Balance: clk_core latest %.1f ps, worst crossing pair %.1f ps, margins %.1f and %.1f ps" \
        $latest $pair $insertion_margin $pair_margin]
    return [expr {min($insertion_margin, $pair_margin)}]
}

# The divided clocks start at the divider, one clock-to-output and one mux later than
# the clk_core root. Delay cells go in ahead of the clk_core tree while one of them
# widens the smaller margin, each time the cell that widens it most.
proc balance_divided_clocks {root_buffer masters pairs} {
    set pin [get_pins "[$root_buffer getName]/A"]
    set core_edges [register_edges clk_core]
    set margin [balance_margin $core_edges $pairs]
    set added 0
    while 1 {
        set best ""
        set best_margin $margin
        foreach master $masters {
            try_delay_cell $pin $master clock_balance {
                set ::trial_margin [balance_margin $core_edges $pairs]
                expr 0
            }
            if {$::trial_margin > $best_margin} {
                set best $master
                set best_margin $::trial_margin
            }
        }
        if {$best eq ""} {
            break
        }
        try_delay_cell $pin $best clock_balance {expr 1}
        set margin [balance_margin $core_edges $pairs]
        puts "Balance: $best ahead of the clk_core tree"
        incr added
    }
    puts [format "Balance: %d delay cells ahead of the clk_core tree, smaller margin %.1f ps" $added $margin]
}

# In shift mode scan_clk reaches all three trees through their muxes, and the divided
# trees miss the divider's clock-to-output and mux that the clk_core tree was balanced
# against. The scan_clk branch to the divided muxes gets delay cells for that time, so
# that the shift-mode trees line up as the functional ones do. The functional mode never
# uses the branch, so its repair would take the cells out: they are kept.
proc rise_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
}

proc balance_shift_clock {core_mux divided_mux master_name step} {
    set output $::env(CLOCK_MUX_OUTPUT_PIN)
    set lead [expr {[rise_arrival "[$divided_mux getName]/$output"] - [rise_arrival "[$core_mux getName]/$output"]}]
    set scan_net [[$core_mux findITerm $::env(CLOCK_MUX_SCAN_PIN)] getNet]
    set loads {}
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $core_mux &&
            [[$iterm getMTerm] getName] eq $::env(CLOCK_MUX_SCAN_PIN) &&
            [[[$iterm getInst] getMaster] getName] eq [[$core_mux getMaster] getName]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] != 2} {
        error "found [llength $loads] divided muxes on the scan clock, expected 2"
    }
    if {$step <= 0} {
        error "no delay cell step was measured for the shift balance"
    }
    set cells [expr {int(round($lead / $step))}]
    for {set i 0} {$i < $cells} {incr i} {
        set cell [insert_buffer -buffer_cell $master_name -load_pins $loads -buffer_name shift_balance \
            -net_name shift_balance]
        [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 1
    }
    puts [format "Shift balance: the divided muxes lead the core mux by %.1f ps, %d delay cells on the scan clock to them" \
        $lead $cells]
}

# Data pins that the given registers reach over buffers and inverters, on registers
# other than themselves.
proc phase_sample_pins {registers} {
    set pins {}
    set nets {}
    foreach register $registers {
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst in $registers} {
                continue
            }
            set outputs {}
            set inputs 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                } elseif {[$other isInputSignal]} {
                    incr inputs
                }
            }
            if {[[$inst getMaster] isSequential]} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {![get_property $pin is_register_clock]} {
                    lappend pins $pin
                }
            } elseif {$inputs == 1} {
                lappend nets {*}$outputs
            }
        }
    }
    return $pins
}

# The timer sees the divider's output as a clock, so the repair leaves these paths
# alone. Each gets delay cells, one at a time, until its hold slack at every corner
# reaches the margin (ps).
proc pad_phase_hold {pins master_name margin} {
    foreach pin $pins {
        set added 0
        while 1 {
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            set slack [expr {[$path slack] * 1e12}]
            if {$slack >= $margin} {
                break
            }
            if {$added >= 20} {
                error [format "hold at %s is %.1f ps after %d delay cells" [get_full_name $pin] $slack $added]
            }
            insert_buffer -buffer_cell $master_name -load_pins $pin -buffer_name phase_hold -net_name phase_hold
            estimate_parasitics -placement
            incr added
        }
        puts [format "Phase hold: %s takes %d delay cells, hold slack %.1f ps" [get_full_name $pin] $added $slack]
    }
}
