# Base cells of the frozen database, as the placement stage of the ECO wrote them.
proc read_base {file} {
    set base [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name x y master
        dict set base $name [list $x $y $master]
    }
    close $handle
    return $base
}

# Holds every base cell where it stands and out of reach of sizing and removal, and
# every net that no new cell touches out of reach of buffering.
proc hold_base {file} {
    set base [read_base $file]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $base [$inst getName]]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set touched 0
        foreach iterm [$net getITerms] {
            if {![dict exists $base [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            $net setDoNotTouch 1
        }
    }
}

# Gives the base cells back their placement status and fails if any moved or changed size.
proc release_base {file} {
    set base [read_base $file]
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} {
            continue
        }
        lassign [dict get $base $name] x y master
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        $inst setDoNotTouch 0
        if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y
            || [[$inst getMaster] getName] ne $master} {
            puts "ECO: base cell $name moved or resized"
            incr changed
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    if {$changed} {
        error "$changed base cells moved or resized"
    }
}

# Macro channels hold only their macro's input cells. A buffer that repair puts in
# joins the group of the cell it drives, so the new cells leave the channel groups
# before they are legalized, and the legalizer then keeps them out of the channels.
proc trim_new_channel_cells {file} {
    set base [read_base $file]
    set block [ord::get_db_block]
    set removed 0
    foreach group [$block getGroups] {
        if {![string match *_channel [$group getName]]} {
            continue
        }
        foreach inst [$group getInsts] {
            if {![dict exists $base [$inst getName]]} {
                $group removeInst $inst
                incr removed
            }
        }
    }
    puts "ECO: $removed new cells left the channel groups"
}
