# The router moves neighbouring wires and clock trunks of a routed design, so the tie
# nets are routed in a scratch session from the DEF with the spares, in which every
# other net is a special net whose wires and vias are special wiring. The routers take
# that as fixed metal. flow/spare_def.py then splices the tie nets' wiring into the DEF
# with the spares.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# WINDOWS
# The session keeps only what lies within WINDOW um of a group, and tie wiring must
# stay inside the window less half its margin, where every base shape is held.
set margin [expr {round($::env(WINDOW) * 1000)}]
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(SPARE_PATTERN) $name] || [string match $::env(SPARE_FILL_PATTERN) $name]} {
        continue
    }
    set group [lindex [split $name _] 1]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $bounds
}
set windows {}
dict for {group bounds} $groups {
    lassign $bounds x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc near {x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            return 1
        }
    }
    return 0
}

set dropped 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set box [$inst getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "spare route: [dict size $groups] groups, $dropped cells away from them left out of the session"

# HELD WIRING
set ties {}
set held 0
set shapes 0
set vias 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[string match $::env(TIE_PATTERN) $name]} {
        if {[$net getWire] ne "NULL"} {
            error "spare route: tie net $name is routed already"
        }
        lappend ties $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire NULL
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {![near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {$swire eq "NULL"} {
                    set swire [odb::dbSWire_create $net ROUTED]
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                    incr vias
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                    incr shapes
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "spare route: $held nets held as special wiring ($shapes wires, $vias vias), [llength $ties] tie nets"
if {![llength $ties]} {
    error "spare route: no tie nets"
}

# TIE NETS
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TIE_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS)

# The router's last check also reports the held wiring, which the session cuts at the
# windows and holds as special wiring. Those markers touch no new object and the wiring
# is the base's own, so only markers on a tie net or a spare count here.
set report [open $::env(DRC_REPORT)]
set markers 0
set others 0
foreach line [split [read $report] "\n"] {
    if {[string match "*srcs:*" $line]} {
        if {[regexp {(net|inst):(\S+)} $line] && ([string match "*net:$::env(TIE_PATTERN)*" $line]
                || [string match "*inst:$::env(SPARE_PATTERN)*" $line])} {
            incr markers
        } else {
            incr others
        }
    }
}
close $report
puts "spare route: $markers markers on tie nets or spares, $others on held wiring alone"
if {$markers != 0} {
    error "spare route: $markers markers on tie nets or spares left in $::env(DRC_REPORT)"
}
set outside {}
foreach name $ties {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "spare route: $name is left unrouted"
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            set inside 0
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {[$shape xMin] >= $wx0 + $margin / 2 && [$shape xMax] <= $wx1 - $margin / 2
                        && [$shape yMin] >= $wy0 + $margin / 2 && [$shape yMax] <= $wy1 - $margin / 2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend outside $name
            }
        }
    }
}
if {[llength $outside]} {
    error "spare route: [llength $outside] tie wires leave their window, such as on [lindex $outside 0]"
}
write_def $::env(DEF_OUT)
puts "spare route: [llength $ties] tie nets routed with no marker"
