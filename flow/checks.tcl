# STAGE CHECKS
# Each check stops the stage with an error that names the first offenders.

proc require_supply_pins {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are on no supply net, such as [lindex $unconnected 0]"
    }
}

# Every macro must be fixed, inside the core, on the manufacturing grid and clear of
# every other macro. Cells over a macro are left to check_placement.
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name at ($x, $y) is off the $grid nm manufacturing grid"
        }
    }
    if {![llength $macros]} {
        error "the design has no macros"
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        lassign [lindex $macros $i] name x0 y0 x1 y1
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            lassign [lindex $macros $j] other u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults: [join [lrange $faults 0 4] {; }]"
    }
    puts "Macros: [llength $macros] fixed, inside the core, on the grid and apart"
}

# Reads a constraint file and stops on any message other than information, so that a
# name that matches nothing, or an exception that covers nothing, is an error.
proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    set faults {}
    foreach line [split $messages \n] {
        if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        error "reading $file gave [llength $faults] warnings or errors, such as: [lindex $faults 0]"
    }
}

# The timer's list of unconstrained endpoints, written to a report and read back line by
# line. An endpoint that a set_max_delay bounds (reset and scan inputs, which have no
# clock) has a path with finite slack and counts as constrained. A port that carries a
# generated clock is that clock's source for the outside and has no data check, and an
# input port that drives nothing has no path to time.
proc require_constrained_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set listed {}
    set expected 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            set expected $count
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            lappend listed $name
        } elseif {[string trim $line] ne ""} {
            close $handle
            error "$report: unparsed line: $line"
        }
    }
    close $handle
    if {[llength $listed] != $expected} {
        error "$report: $expected unconstrained endpoints announced, [llength $listed] listed"
    }
    set bounded 0
    set sources 0
    set unused 0
    set open {}
    foreach name $listed {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} {
            error "$report: $name is neither a pin nor a port"
        }
        if {$name in $clock_ports} {
            incr sources
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            incr unused
            continue
        }
        set paths [find_timing_paths -to $object -path_delay max]
        if {[llength $paths] && abs([[lindex $paths 0] slack]) < 1e20} {
            incr bounded
            continue
        }
        lappend open $name
    }
    if {[llength $open]} {
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
    puts "Endpoints: none unconstrained ($bounded bounded by set_max_delay alone, $sources clock output ports,\
        $unused input ports that drive nothing)"
}

proc require_no_antenna_violations {report} {
    set count [check_antennas -report_file $report]
    if {![string is integer -strict $count]} {
        error "the antenna check gave no count: $count"
    }
    if {$count} {
        error "$count antenna violations, listed in $report"
    }
    puts "Antennas: no violations"
}

# The router's report lists each marker that is left under a "violation type" line.
proc require_clean_route {report} {
    if {![file exists $report]} {
        error "the router wrote no violation report $report"
    }
    set handle [open $report]
    set markers 0
    while {[gets $handle line] >= 0} {
        if {[string match {violation type:*} [string trim $line]]} {
            incr markers
        }
    }
    close $handle
    if {$markers} {
        error "$markers routing violations are left, listed in $report"
    }
    puts "Routing: no violations left"
}
