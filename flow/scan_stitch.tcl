set block [ord::get_db_block]
set out $::env(PNR_DIR)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

# Removes the cells left driving nothing once a scan_out port has been taken off its
# old net, and so on back through their inputs.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        puts "Scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dangling $input
    }
}

# Follows scan_en through the buffers and inverters that placement may have put on it,
# and returns the pins behind them, which must all see scan_en itself.
proc scan_enable_leaves {net inverted} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] -> kind]} {
            lappend ::scan_enable_repeaters $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[scan_enable_leaves [$output getNet] [expr {$inverted ^ ($kind in {INV CKINV})}]]
                }
            }
        } elseif {$inverted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) sees scan_en inverted"
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# SCAN ENABLE FLATTENED
set scan_enable [$block findNet scan_en]
set scan_enable_repeaters {}
set leaves [scan_enable_leaves $scan_enable 0]
foreach iterm $leaves {
    $iterm disconnect
}
foreach inst $scan_enable_repeaters {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}
foreach iterm $leaves {
    $iterm connect $scan_enable
}
puts "Scan enable: [llength $scan_enable_repeaters] buffers and inverters taken off [llength $leaves] loads"

# FLOPS AND SCAN ENABLE LOADS
set flops [open $out/scan_flops.tsv w]
foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
        set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
        if {[llength $clocks] != 1} {
            error "[$inst getName] is clocked by [llength $clocks] clocks"
        }
        puts $flops [join [list [$inst getName] {*}[centre $inst] [expr {$edge eq "H" ? "R" : "F"}] \
            [get_name $clocks]] \t]
    }
}
close $flops
set loads [open $out/scan_enable_loads.tsv w]
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    puts $loads [join [list [$inst getName] [[$iterm getMTerm] getName] {*}[centre $inst]] \t]
}
close $loads

# PLAN
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py $out/scan_flops.tsv $out/scan_enable_loads.tsv \
    $out/scan_chains.tsv $out/scan_enable_tree.tsv --chains $::env(SCAN_CHAINS) \
    --fanout $::env(SCAN_ENABLE_FANOUT) --bucket [expr {2 * $row_height}] >@ stdout

# CHAINS
set chains [dict create]
set chain_file [open $out/scan_chains.tsv]
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain name
    dict lappend chains $chain $name
}
close $chain_file
dict for {chain names} $chains {
    set source [port_net $block "scan_in\[$chain\]"]
    foreach name $names {
        set flop [$block findInst $name]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set source [output_net $flop QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dangling $old
    }
    $scan_out connect $source
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so the timer leaves its net alone.
# Its loads get a tree of buffers here, clustered by location, for slew and load only.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set tree_file [open $out/scan_enable_tree.tsv]
set top -1
while {[gets $tree_file line] >= 0} {
    set words [split $line \t]
    switch [lindex $words 0] {
        buffer {
            lassign $words - level index x y
            set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
            $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] \
                [expr {$y - [$buffer_master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_en_${level}_$index]
            [$buffer findITerm Y] connect $net
            dict set tree $level $index $buffer
            set top [expr {max($top, $level)}]
        }
        load {
            set net [$block findNet scan_en_[lindex $words 1]_[lindex $words 2]]
            if {[lindex $words 3] eq "pin"} {
                set iterm [[$block findInst [lindex $words 4]] findITerm [lindex $words 5]]
                $iterm disconnect
            } else {
                set iterm [[dict get $tree [lindex $words 4] [lindex $words 5]] findITerm A]
            }
            $iterm connect $net
        }
    }
}
close $tree_file
dict for {index buffer} [dict get $tree $top] {
    [$buffer findITerm A] connect $scan_enable
}
