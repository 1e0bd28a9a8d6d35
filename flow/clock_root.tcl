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

# The clock unit's own registers on the given clocks: its enable and synchronizer
# registers, which sit beside the root gates at the die centre and are never gated. The
# divider registers and the gates are left out, and so are registers on the falling
# edge, since the kit's larger delay cells pass a falling edge about 17 ps slower than a
# rising one. Returns each register's clock pin with the net that it is on.
proc clock_unit_registers {divider clocks} {
    set falling [dict create]
    foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_clocks\\?/} [$inst getName]] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || $clock_pin in $divider} {
            continue
        }
        if {[$clock_pin getNet] eq "NULL"} {
            error "[$inst getName] has no clock net"
        }
        set pin [get_pins "[$inst getName]/CLK"]
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1} {
            error "[get_full_name $pin] is reached by [llength $pin_clocks] clocks"
        }
        if {[get_name [lindex $pin_clocks 0]] ni $clocks || [dict exists $falling [get_full_name $pin]]} {
            continue
        }
        lappend registers $clock_pin [$clock_pin getNet]
    }
    if {[llength $registers] < 4} {
        error "found [expr {[llength $registers] / 2}] clock unit registers on $clocks, expected at least 2"
    }
    return $registers
}

proc mean_edge_arrival {edges} {
    set total 0.0
    dict for {pin edge} $edges {
        set total [expr {$total + [edge_arrival $pin {*}$edge]}]
    }
    return [expr {$total / [dict size $edges]}]
}

# The clock unit's registers of each clock go back on the net that they were taken from,
# behind one leaf buffer of their own, and delay cells go in ahead of that leaf, one at a
# time, while each brings the registers' mean arrival nearer the mean arrival of the
# clock's other registers.
proc hang_on_delay_lines {registers leaf_master line_masters} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach {iterm net} $registers {
        dict lappend groups [$net getName] $iterm
    }
    dict for {net_name iterms} $groups {
        set net [$block findNet $net_name]
        set pins {}
        foreach iterm $iterms {
            $iterm connect $net
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        estimate_parasitics -placement
        set clocks [get_property [lindex $pins 0] clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name [lindex $pins 0]] is reached by [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        set others [register_edges $clock]
        set own [dict create]
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $others $name]} {
                error "$name is no register clock pin of $clock"
            }
            dict set own $name [dict get $others $name]
            dict unset others $name
        }
        set target [mean_edge_arrival $others]
        set leaf [insert_buffer -buffer_cell $leaf_master -load_pins $pins -buffer_name clock_unit_leaf \
            -net_name clock_unit_leaf]
        set leaf_input [get_pins "[get_full_name $leaf]/A"]
        estimate_parasitics -placement
        set ::line_gap [expr {abs($target - [mean_edge_arrival $own])}]
        set cells 0
        set kept 1
        while {$kept} {
            set kept 0
            foreach master $line_masters {
                if {[try_delay_cell $leaf_input $master clock_unit_line {
                    set gap [expr {abs($target - [mean_edge_arrival $own])}]
                    if {$gap < $::line_gap} {
                        set ::line_gap $gap
                        expr 1
                    } else {
                        expr 0
                    }
                }]} {
                    incr cells
                    set kept 1
                    break
                }
            }
            if {$cells > 16} {
                error "the delay line of $clock takes over 16 cells"
            }
        }
        puts [format "Delay line: %d clock unit registers of %s behind %d delay cells, mean arrival %.1f ps against %.1f ps" \
            [llength $pins] $clock $cells [mean_edge_arrival $own] $target]
    }
}

# The delay cells of one line, from its leaf back to the tree, and the leaf's registers.
proc delay_line {leaf masters} {
    set cells {}
    set net [[$leaf findITerm A] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "the line of [$leaf getName] has no driver"
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ni $masters} {
            break
        }
        lappend cells $cell
        set net [[$cell findITerm A] getNet]
    }
    set pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return [list $cells $pins]
}

# On extracted wires, each delay line's cells are resized one size at a time among the
# given cells, while that brings the line's registers nearer the mean arrival of their
# clock's other registers. Returns the number of cells resized.
proc trim_delay_lines {masters} {
    set block [ord::get_db_block]
    set resized 0
    foreach leaf [$block getInsts] {
        if {![string match clock_unit_leaf* [$leaf getName]]} {
            continue
        }
        lassign [delay_line $leaf $masters] cells pins
        if {![llength $cells] || ![llength $pins]} {
            error "the line of [$leaf getName] has [llength $cells] delay cells and [llength $pins] registers"
        }
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        set others [register_edges $clock]
        set own [dict create]
        foreach pin $pins {
            set name [get_full_name $pin]
            dict set own $name [dict get $others $name]
            dict unset others $name
        }
        set target [mean_edge_arrival $others]
        set before [mean_edge_arrival $own]
        set gap [expr {abs($before - $target)}]
        while 1 {
            set best ""
            foreach cell $cells {
                set master [[$cell getMaster] getName]
                set index [lsearch $masters $master]
                foreach step {-1 1} {
                    set other [lindex $masters [expr {$index + $step}]]
                    if {$other eq "" || $index + $step < 0} {
                        continue
                    }
                    replace_cell [$cell getName] $other
                    set trial [expr {abs([mean_edge_arrival $own] - $target)}]
                    replace_cell [$cell getName] $master
                    if {$trial < $gap - 0.5} {
                        set gap $trial
                        set best [list $cell $other]
                    }
                }
            }
            if {$best eq ""} {
                break
            }
            replace_cell [[lindex $best 0] getName] [lindex $best 1]
            incr resized
        }
        set sizes {}
        foreach cell $cells {
            lappend sizes [[$cell getMaster] getName]
        }
        puts [format "Delay line trim: %s of %s, mean arrival %.1f to %.1f ps against %.1f ps, cells %s" \
            [$leaf getName] $clock $before [mean_edge_arrival $own] $target $sizes]
    }
    return $resized
}

# Removes the buffer that drives a net with no loads left, and so on up the tree.
proc remove_unloaded_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$net getName] has neither loads nor a driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[[$inst getMaster] getName] ni $::env(CLOCK_BUFFERS) || $input eq "NULL"} {
        return
    }
    set upstream [$input getNet]
    puts "Clock unit registers: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded_buffers $upstream
}

# Every clock pin of a clock's tree with its arrival from its active edge, in ps: register
# clock pins but those of the divider and its reset synchronizer, which are clocked ahead
# of the tree, and the macro clock pins that have only setup and hold checks (the write
# clock), as the clock report counts them.
proc domain_arrivals {clock} {
    set arrivals [dict create]
    dict for {pin edge} [register_edges $clock] {
        if {![regexp {^u_clocks/(divider\[|u_sync_div/)} $pin]} {
            dict set arrivals $pin [edge_arrival $pin {*}$edge]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [dict exists $arrivals [get_full_name $pin]]} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
                dict set arrivals [get_full_name $pin] [edge_arrival [get_full_name $pin] rise 0.0]
            }
        }
    }
    return $arrivals
}

proc domain_skew {clock} {
    set values [dict values [domain_arrivals $clock]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The clock gate that last drives a clock pin, back over buffers.
proc driving_clock_gate {pin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# On extracted wires, the clock gate behind a clock's latest pin takes the next larger of
# the given gates while that narrows the clock's skew, and so on for the new latest pin.
proc size_late_clock_gates {clocks masters} {
    set sized 0
    foreach clock $clocks {
        set skew [domain_skew $clock]
        set before $skew
        for {set round 0} {$round < 8} {incr round} {
            set arrivals [domain_arrivals $clock]
            set latest ""
            dict for {pin arrival} $arrivals {
                if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
                    set latest $pin
                }
            }
            set gate [driving_clock_gate $latest]
            if {$gate eq ""} {
                break
            }
            set master [[$gate getMaster] getName]
            set index [lsearch $masters $master]
            set larger [lindex $masters [expr {$index + 1}]]
            if {$index < 0 || $larger eq ""} {
                break
            }
            replace_cell [$gate getName] $larger
            set trial [domain_skew $clock]
            if {$trial > $skew - 0.3} {
                replace_cell [$gate getName] $master
                break
            }
            set skew $trial
            incr sized
            puts [format "Clock gate sizing: %s to %s for %s, %s skew %.1f ps" [$gate getName] $larger $latest $clock $skew]
        }
        puts [format "Clock gate sizing: %s skew %.1f to %.1f ps" $clock $before $skew]
    }
    return $sized
}
