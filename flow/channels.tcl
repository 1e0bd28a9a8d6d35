proc input_drivers {net depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || [string match TIE* $master]} {
            continue
        }
        lappend drivers $inst
        if {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend drivers {*}[input_drivers [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $drivers
}

# A channel group keeps only the cells that drive its macro's inputs. Repair can add a
# buffer there that drives a long net out of the channel, such as a scan hop to the next
# band, and such a buffer leaves the group.
proc trim_channel_groups {} {
    set block [ord::get_db_block]
    set removed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set group [$block findGroup "[regsub -all {\\?[./]} [regsub {\\?[./]u_macro$} [$macro getName] {}] _]_channel"]
        if {$group eq "NULL"} {
            error "no channel group for [$macro getName]"
        }
        set drivers {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend drivers {*}[input_drivers [$iterm getNet] 2]
            }
        }
        foreach inst [$group getInsts] {
            if {$inst ni $drivers} {
                $group removeInst $inst
                puts "Channel [$group getName]: [$inst getName] leaves the group"
                incr removed
            }
        }
    }
    puts "Channels: $removed cells left their groups"
}
