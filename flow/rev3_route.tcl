# The router moves neighbouring wires and clock trunks of a routed design, so the changed
# nets of revision 3 are routed in a scratch session in which every other net is a
# special net whose wires and vias are special wiring. The routers take that as fixed
# metal. flow/rev3_def.py then splices the changed nets' wiring into the DEF.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set changed {}
set list [open $::env(CHANGED_NETS)]
foreach line [split [read $list] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend changed $line
    }
}
close $list

# WINDOWS
# The session keeps only what lies within WINDOW um of a changed net's pins, and the new
# wiring must stay inside the window less half its margin, where every base shape is held.
set margin [expr {round($::env(WINDOW) * 1000)}]
set windows {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed route: no net $name"
    }
    set bounds {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$bounds eq {}} {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $bounds x0 y0 x1 y1
            set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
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
puts "changed route: [llength $changed] nets, $dropped cells away from them left out of the session"

# HELD WIRING
set routed {}
set held 0
set shapes 0
set vias 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {$name in $changed} {
        if {[$net getWire] ne "NULL"} {
            error "changed route: $name is routed already"
        }
        lappend routed $name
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
puts "changed route: $held nets held as special wiring ($shapes wires, $vias vias), [llength $routed] to route"
if {[llength $routed] != [llength $changed]} {
    error "changed route: [llength $routed] of [llength $changed] changed nets found unrouted"
}

# BLOCKAGES
# End-of-line rules are not checked against special wiring, so a marker that the check
# of the whole design finds between a changed net and a held wire comes back from an
# earlier round as a blockage on its layer.
set blocked 0
if {[file exists $::env(BLOCKAGES)]} {
    set file [open $::env(BLOCKAGES)]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        lassign $line layer x0 y0 x1 y1
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "changed route: no layer $layer"
        }
        odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
        incr blocked
    }
    close $file
}
puts "changed route: $blocked blockages from earlier rounds"

# CHANGED NETS
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS)

# The router's last check also reports the held wiring, which the session cuts at the
# windows and holds as special wiring. Those markers touch no changed object and the
# wiring is the base's own, so only markers on a changed net or a used spare count here.
set report [open $::env(DRC_REPORT)]
set markers 0
set others 0
foreach line [split [read $report] "\n"] {
    if {[string match "*srcs:*" $line]} {
        set mine 0
        foreach source [regexp -all -inline {(?:net|inst):\S+} $line] {
            set object [string range $source [expr {[string first : $source] + 1}] end]
            if {$object in $changed || $object in $::env(USED_SPARES)} {
                set mine 1
            }
        }
        if {$mine} {
            incr markers
        } else {
            incr others
        }
    }
}
close $report
puts "changed route: $markers markers on changed nets or used spares, $others on held wiring alone"
if {$markers != 0} {
    error "changed route: $markers markers on changed nets or used spares left in $::env(DRC_REPORT)"
}
set outside {}
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "changed route: $name is left unrouted"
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
    error "changed route: [llength $outside] wires leave their window, such as on [lindex $outside 0]"
}

# LAYERS
set used_layers [dict create]
foreach name $routed {
    set paths [odb::dbWirePathItr]
    $paths begin [[$block findNet $name] getWire]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr used_layers [$via getName]
            } else {
                dict incr used_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
puts "changed route: shapes by layer and via: $used_layers"
write_def $::env(DEF_OUT)
puts "changed route: [llength $routed] nets routed with no marker on M2 to $::env(TOP_LAYER)"
