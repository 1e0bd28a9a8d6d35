proc clock_slack {clock delay} {
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [list - - 0]
    }
    return [list [format %.1f $worst] [format %.1f $total] $failing]
}

# Setup and hold slack in ps for each clock, then the worst setup paths of each.
proc report_timing_by_clock {file} {
    set report [open $file w]
    set layout "%-16s %12s %12s %8s %12s %8s"
    puts $report [format $layout clock setup_wns_ps setup_tns_ps failing hold_wns_ps failing]
    foreach clock [all_clocks] {
        lassign [clock_slack $clock max] setup_worst setup_total setup_failing
        lassign [clock_slack $clock min] hold_worst - hold_failing
        puts $report [format $layout [get_name $clock] $setup_worst $setup_total $setup_failing \
            $hold_worst $hold_failing]
    }
    close $report
    set handle [open $file]
    puts [read $handle]
    close $handle
    foreach clock [all_clocks] {
        report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
            -fields {capacitance slew fanout} -digits 1 >> $file
    }
}
