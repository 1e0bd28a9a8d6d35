set out $::env(TRIAL_TOP_DIR)
set_thread_count $::env(TRIAL_TOP_THREADS)

# LIBRARIES AND NETLIST
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $out/trial_top.v
link_design trial_top
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set inst [$block findInst u_block]
set master [$inst getMaster]
if {[$master getName] ne $::env(TOP) || ![$master isBlock]} {
    error "u_block is not the $::env(TOP) abstract"
}

# DIE
# The block sits one margin in from each side. The margin is a whole number of every
# routing layer's pitch, so that the top's tracks fall on the block's pins.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set step 1
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        foreach pitch [list [$layer getPitchX] [$layer getPitchY]] {
            set step [expr {$step / [gcd $step $pitch] * $pitch}]
        }
    }
}

# Supply straps of the block on its top supply layer, found by query, with the layer
# below it for the top's ring.
set straps {}
set strap_level 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $strap_level} {
                set straps {}
                set strap_level $level
            }
            if {$level == $strap_level} {
                lappend straps [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $straps]} {
    error "the abstract has no supply pins"
}
set strap_layer [$tech findRoutingLayer $strap_level]
set ring_layer [$tech findRoutingLayer [expr {$strap_level - 1}]]
lassign [lindex $straps 0] - x0 - x1
set strap_width [expr {$x1 - $x0}]
foreach strap $straps {
    lassign $strap name x0 - x1
    if {$x1 - $x0 != $strap_width} {
        error "the $name strap at x = [expr {$x0 * 1.0 / $dbu}] um is [expr {($x1 - $x0) * 1.0 / $dbu}] um wide, not\
            [expr {$strap_width * 1.0 / $dbu}] um like the ring's vias"
    }
}

# The ring takes two strap widths and their spacing, one strap width off the block, and
# one more strap width is left to the die edge.
set needed [expr {5 * $strap_width}]
set margin [expr {(($needed + $step - 1) / $step) * $step}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set um [expr {1.0 / $dbu}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width * $um}] [expr {$height * $um}]] \
    -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
        [expr {($width - $margin) * $um}] [expr {($height - $margin) * $um}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "die [expr {$width * $um}] x [expr {$height * $um}] um, block margin [expr {$margin * $um}] um"

# BLOCK
# R0, as the block sits at the cluster: retire pins west, PHY east, AXI south.
place_inst -name u_block -location [list [expr {$margin * $um}] [expr {$margin * $um}]] -orientation R0 -status FIRM

# SUPPLY GRID
# A ring on the two top layers round the block, with pins on its top layer.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins [list [$strap_layer getName]]
set ring_width [expr {$strap_width * $um}]
add_pdn_ring -grid top -layers [list [$ring_layer getName] [$strap_layer getName]] -widths $ring_width \
    -spacings $ring_width -core_offsets $ring_width
add_pdn_connect -grid top -layers [list [$ring_layer getName] [$strap_layer getName]]
pdngen

# The grid generator cuts every strap at the block, so the straps over the block's own
# are drawn here, from the ring's south band to its north band, each with the ring
# corner's via where it crosses a band of its net.
foreach strap $straps {
    lassign $strap name x0 - x1
    set net [$block findNet $name]
    set bands {}
    set via NULL
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
            } elseif {[$sbox getTechLayer] eq $ring_layer && [$sbox getDX] > [$sbox getDY]} {
                lappend bands $sbox
            }
        }
    }
    if {[llength $bands] != 2 || $via eq "NULL"} {
        error "the ring of $name has [llength $bands] bands on [$ring_layer getName]"
    }
    set bands [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $bands]
    set south [lindex $bands 0]
    set north [lindex $bands 1]
    set left [expr {$x0 + $margin}]
    set right [expr {$x1 + $margin}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer $left [$south yMin] $right [$north yMax] STRIPE
    foreach band [list $south $north] {
        odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] [expr {([$band yMin] + [$band yMax]) / 2}] STRIPE
    }
}

# PORTS
source $out/sides.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

write_def $out/trial_top.def
