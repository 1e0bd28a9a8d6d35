# Worst setup and hold slack of each south port group at one corner, from the hand-off
# netlist and parasitics under the given functional constraints. Prints one line a group
# and direction: corner, group, direction, ports, setup and hold slack in ps. A group
# with no timed path stops the script.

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
    axi_aw {axi_aw*}
    axi_w  {axi_w*}
    axi_b  {axi_b*}
    axi_ar {axi_ar*}
    axi_r  {axi_r*}
    sb_timestamp {sb_timestamp*}
    sb_trigger {sb_trigger}
    sb_flush {sb_flush}
    sb_flush_done {sb_flush_done}
}

proc worst_slack {direction ports delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set covered 0
foreach {group pattern} $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            continue
        }
        incr covered [llength $ports]
        set setup [worst_slack $direction $ports max]
        set hold [worst_slack $direction $ports min]
        if {$setup eq "" || $hold eq ""} {
            error "no timed path on $group $direction"
        }
        puts [format "SOUTH %s %s %s %d %.1f %.1f" $::env(CORNER) $group $direction [llength $ports] $setup $hold]
    }
}
set all [llength [get_ports -quiet {axi_* sb_*}]]
if {$covered != $all} {
    error "groups cover $covered of $all south ports"
}
