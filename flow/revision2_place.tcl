set out $::env(PNR_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/revision2_base.tcl
foreach hook $::env(ECO_HOOK_FILES) {
    source $hook
}
read_db $::env(BASE_DIR)/final.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# BASE CELLS
# Every cell of the frozen base is recorded with its place. Fillers come out so that
# the new cells find room, and go back in after routing.
remove_fillers
global_route -start_incremental
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "ECO: [dict size $base] base cells"
set base_file [open $out/base_cells.tsv w]
dict for {name record} $base {
    lassign $record location master
    puts $base_file [join [list $name {*}$location $master] \t]
}
close $base_file

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $name/$pin"
    }
    return $iterm
}

# Removes the cells that a rewired pin leaves driving nothing, and so on back through
# their inputs, and writes each one with its master.
proc sweep_dead {net removed_file} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        puts $removed_file "[$inst getName]\t[[$inst getMaster] getName]"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_dead $input $removed_file
    }
}

proc apply_step {words} {
    upvar #0 touched touched rewired rewired block block db db
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign $words - name pin net_name
            [find_iterm $name $pin] connect [find_net $net_name]
            lappend touched $net_name
        }
        rewire {
            lassign $words - name pin net_name
            set iterm [find_iterm $name $pin]
            lappend rewired [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [find_net $net_name]
            lappend touched $net_name
        }
        clock {
            lassign $words - name reference
            set net [[find_iterm $reference CLK] getNet]
            [find_iterm $name CLK] connect $net
            lappend touched [$net getName]
        }
        scan {
            lassign $words - name following
            set next_in [find_iterm $following SI]
            set source [$next_in getNet]
            [find_iterm $name SI] connect $source
            $next_in disconnect
            $next_in connect [[find_iterm $name QN] getNet]
            lappend touched [$source getName] [[[find_iterm $name QN] getNet] getName]
        }
        enable {
            lassign $words - name reference
            set net [[find_iterm $reference SE] getNet]
            [find_iterm $name SE] connect $net
            lappend touched [$net getName]
        }
        default {
            error "unknown plan step: $words"
        }
    }
}

# EDIT PLAN
set touched {}
set rewired {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    set words [split $line \t]
    if {[catch {apply_step $words} message]} {
        error "plan step \"$line\": $message"
    }
}
close $plan

# A new buffer behind an input port stays, so that no port meets logic directly.
foreach inst [$block getInsts] {
    if {[string match eco_input_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# DEAD GATES
set removed_file [open $out/removed_cells.tsv w]
foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep_dead $net $removed_file
    }
}
close $removed_file
global_connect

# Every net whose pins changed loses its old wires, so that the router takes it again.
set rerouted 0
foreach name [lsort -unique [concat $touched $rewired]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: wires taken off $rerouted nets"

# PLACEMENT
# Only the new cells move. Every base cell is held where it stands.
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
trim_new_channel_cells $out/base_cells.tsv
detailed_placement -max_displacement 50
check_placement

# REPAIR ON PLACEMENT
# Only new cells and the nets that the edit touched may change, so the repair cannot
# size or buffer the base.
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set open_nets [dict create]
foreach name [concat $touched $rewired] {
    dict set open_nets $name 1
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![string match eco_* [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
repair_eco_setup $::env(SETUP_MARGIN)
trim_new_channel_cells $out/base_cells.tsv
detailed_placement -max_displacement 50
check_placement

# BASE CELLS HELD
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        continue
    }
    lassign [dict get $base $name] location master status
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        puts "ECO: base cell $name moved or resized"
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "$moved base cells moved or resized during placement"
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# NEW PATH ON PLACEMENT
# The write-back value crosses from clk_half in the south centre to the count registers
# of the four slices. Its worst setup slack at the slow corner decides whether each slice
# needs a register of its own for the value.
proc worst_slack {from to file label} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -corner slow]
    if {![llength $paths]} {
        error "$label: no path found"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $file "$label\t[format %.1f $slack]"
    puts "ECO: $label [format %.1f $slack] ps"
}
set path_file [open $out/eco_place_paths.tsv w]
set subtrahend [get_cells u_regs/lost_subtrahend*]
set counts [get_pins -of_objects [get_cells {u_slice*/u_asm/lost_*}] -filter "direction == input"]
worst_slack $subtrahend $counts $path_file "lost_subtrahend to count, setup at SS on placement"
close $path_file
report_checks -from $subtrahend -to $counts -path_delay max -corner slow -format full_clock_expanded     -fields {slew cap fanout} -digits 1 > $out/eco_place_path.rpt

global_route -end_incremental -congestion_report_file $out/eco_place_congestion.rpt

# CHECKS
require_supply_pins
require_legal_macros
require_constrained_endpoints $out/eco_place_unconstrained.rpt

# REPORTS
report_timing_by_clock $out/eco_place_timing.rpt
report_design_area
write_db $out/eco_place.odb
write_def $out/eco_place.def
