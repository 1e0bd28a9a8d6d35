foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# REPAIR CELLS AND THEIR SINKS
# A repair cell drives its sinks directly or over more repair cells. Its sinks are the
# first pins behind it that belong to no repair cell.
proc is_repair {inst} {
    return [regexp {^(hold|phase_hold)[0-9_]*$} [$inst getName]]
}

proc repair_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[is_repair [$load getInst]]} {
                    lappend pending [$load getInst]
                } else {
                    lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            foreach port [[$iterm getNet] getBTerms] {
                lappend sinks [$port getName]
            }
        }
    }
    return [lsort -unique $sinks]
}

set repairs {}
set sinks_of [dict create]
set masters [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    if {[is_repair $inst]} {
        set master [$inst getMaster]
        lappend repairs $inst
        dict set sinks_of [$inst getName] [repair_sinks $inst]
        dict set masters [$inst getName] [$master getName]
        dict set areas [$inst getName] [format %.4f [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]]
    }
}
if {![llength $repairs]} {
    error "no repair cells in $::env(DEF_FILE)"
}
puts "Repair cells: [llength $repairs]"

# BEFORE REPAIR
# The repair cells come out, and the nets are estimated from placement.
set names {}
foreach inst $repairs {
    $inst setDoNotTouch 0
    lappend names [$inst getName]
}
remove_buffers {*}$names
set left 0
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        incr left
    }
}
if {$left} {
    error "$left repair cells could not be removed"
}
estimate_parasitics -placement

# CLASSES
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

proc pin_clock {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        return none
    }
    return [get_name [lindex $clocks 0]]
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no register clock pin"
}

# Path ends do not outlive the next search, so each is kept as its figures and pins.
proc end_record {end} {
    set slack [format %.1f [expr {[$end slack] * 1e12}]]
    set start [[[$end path] start_path] pin]
    set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    return [list $slack $start [$end pin] $capture]
}

proc classify {sink} {
    global macro_masters
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} {
        set pin [get_ports -quiet $sink]
        if {$pin eq ""} {
            error "sink $sink not found"
        }
        set name output
    } else {
        set name [get_property $pin lib_pin_name]
    }
    set kind [expr {$name eq "SI" ? "scan data" : "data"}]
    set key [get_full_name $pin]
    if {[dict exists $::worst_end $key]} {
        set record [dict get $::worst_end $key]
    } else {
        set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
        if {![llength $ends]} {
            set ::start_name none
            return [list "untimed" none]
        }
        set record [end_record [lindex $ends 0]]
    }
    lassign $record slack start end_pin capture
    set ::start_name [get_full_name $start]
    set end_cell [expr {[get_property $end_pin is_port] ? "" : [get_cells -of_objects $end_pin]}]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}]
    if {[get_property $start is_port]} {
        if {[string match rt* [get_full_name $start]]} {
            return [list "retire inputs" $slack]
        }
        return [list "other inputs" $slack]
    }
    if {[get_property $start_cell ref_name] in $macro_masters} {
        return [list "macro read data" $slack]
    }
    if {$end_cell eq ""} {
        return [list "outputs" $slack]
    }
    if {[get_property $end_cell ref_name] in $macro_masters} {
        return [list "macro inputs" $slack]
    }
    set launch_pin [register_clock_pin $start_cell]
    set launch [pin_clock $launch_pin]
    if {$launch ne $capture} {
        return [list "$kind, $launch to $capture" $slack]
    }
    set edge [expr {[string match SDFL* [get_property $end_cell ref_name]] ? "falling-edge" : "rising-edge"}]
    set start_net [get_name [get_nets -of_objects $launch_pin]]
    set end_net [get_name [get_nets -of_objects [register_clock_pin $end_cell]]]
    set leaf [expr {$start_net eq $end_net ? "one leaf" : "two leaves"}]
    return [list "$kind, $capture $edge, $leaf" $slack]
}

# The worst path to every endpoint in one search, and a search through the pin for a
# sink that is not an endpoint.
set worst_end [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    dict set worst_end [get_full_name [$end pin]] [end_record $end]
}
puts "Endpoints searched: [dict size $worst_end]"

set handle [open $::env(OUT_FILE) w]
puts $handle [join {cell master area_um2 class slack_ps sink start} \t]
foreach name $names {
    set sinks [dict get $sinks_of $name]
    set worst ""
    set worst_class ""
    set worst_sink ""
    set worst_start ""
    foreach sink $sinks {
        lassign [classify $sink] class slack
        if {$worst eq "" || ($slack ne "none" && ($worst eq "none" || $slack < $worst))} {
            set worst $slack
            set worst_class $class
            set worst_sink $sink
            set worst_start $::start_name
        }
    }
    puts $handle [join [list $name [dict get $masters $name] [dict get $areas $name] $worst_class $worst \
        $worst_sink $worst_start] \t]
}
close $handle
