# Worst setup slack at SS and hold slack at FF of the write-back paths of revision 2,
# from the hand-off netlist and parasitics: the value from te_regs into each slice, and
# the slice's difference into its count. Prints one line a corner and path group in ps.
# A group with no timed path stops the script.

foreach name {CORNER LIB_FILES NETLIST SPEF_FILE SDC_FILE TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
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

# GROUPS
set groups {
    value_to_slice u_regs/lost_subtrahend* {u_slice*/u_asm/lost_base* u_slice*/u_asm/lost_counted*}
    difference_to_count u_slice*/u_asm/lost_base* {u_slice*/u_asm/lost_count* u_slice*/u_asm/lost_saturated*}
}

foreach {name from to} $groups {
    set starts [get_cells $from]
    set ends [get_pins -of_objects [get_cells $to] -filter "direction == input"]
    foreach delay {max min} {
        set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "$name: no $delay path"
        }
        set path [lindex $paths 0]
        puts [format "PATH %s %s %s %.1f %s -> %s" $::env(CORNER) $name [expr {$delay eq "max" ? "setup" : "hold"}] \
            [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
