# Worst setup and hold path through each changed net of revision 3, from hand-off views.
# With PAIRS set, the slack between each given start and end point instead, for the same
# paths on release 2.1. Prints one PATH line a net, check and corner, slack in ps.

foreach name {CORNER LIB_FILES NETLIST SPEF_FILE SDC_FILE TOP NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(NETS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc report_path {label check path} {
    if {$path eq ""} {
        puts [format "PATH %s %s %s none" $::env(CORNER) $label $check]
        return
    }
    puts [format "PATH %s %s %s %.1f %s %s" $::env(CORNER) $label $check [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PAIRS
# The start point is taken as a pin the path passes, since a register's path starts at
# its clock pin.
proc pin {name} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$found eq ""} {
        error "no pin $name"
    }
    return $found
}

if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
    set file [open $::env(PAIRS)]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line label check start end
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -through [pin $start] -to [pin $end] -path_delay $delay -group_path_count 1]
        report_path $label $check [lindex $paths 0]
    }
    close $file
} else {
    # NETS
    # A tie net carries a constant and has no timed path.
    set file [open $::env(NETS)]
    foreach name [split [read $file] "\n"] {
        if {$name eq "" || [string match "#*" $name]} {
            continue
        }
        set net [get_nets $name]
        if {$net eq ""} {
            error "no net $name"
        }
        set tied 0
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tied 1
            }
        }
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            if {$tied} {
                puts [format "PATH %s %s %s tied" $::env(CORNER) $name $check]
                continue
            }
            set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                error "$name: no $delay path"
            }
            report_path $name $check [lindex $paths 0]
        }
    }
    close $file
}
