set out $::env(PNR_DIR)
read_db $out/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACRO COLUMNS
# The upper straps are placed from the macro columns: a VSS and VDD pair of M9 straps
# over every column, and M7 pairs over every column and midway between columns, so
# that a macro's current climbs straight up instead of running along M6 to a strap
# beside it. Offsets count from the core's lower left corner, ground strap first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set columns [lsort -real -unique $columns]
if {[llength $columns] < 2} {
    error "found [llength $columns] macro columns, expected several"
}
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
for {set i 1} {$i < [llength $columns]} {incr i} {
    set step [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]]}]
    if {abs($step - $column_pitch) > 0.001} {
        error "macro columns are not evenly spaced: $columns"
    }
}

# The offset places the first strap's centre line, and each pair has its two straps one
# width apart.
proc pair_offset {center width pitch} {
    global core_x
    set first [expr {$center - $width - $core_x}]
    return [format %.3f [expr {$first - floor($first / $pitch) * $pitch}]]
}

set m7_pitch [expr {$column_pitch / 2.0}]
set m9_pitch $column_pitch
set m7_offset [pair_offset [lindex $columns 0] $::env(PDN_M7_WIDTH) $m7_pitch]
set m9_offset [pair_offset [lindex $columns 0] $::env(PDN_M9_WIDTH) $m9_pitch]
puts [format "Macro columns at %s um, pitch %.3f um: M7 pairs every %.3f um, M9 pairs every %.3f um" \
    $columns $column_pitch $m7_pitch $m9_pitch]

# CORE GRID
# Rails on M1 and M2 along the rows, M5 to M7 straps, and the mesh on M8 and M9, whose
# M9 straps are the block's supply pins. Signal routing keeps M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
    -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_WIDTH) \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_WIDTH) \
    -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_WIDTH) \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays put cuts 34 nm apart where the deck asks for 45, and the V8
# arrays break the deck's cut rules too, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macro's rails run on M4. M5 straps over each macro join them to the core's M6
# straps, starting 1 um in from the west edge to leave the pins' M5 access free. The
# core's M5 straps stop short of each macro by the halo, because a strap that ends
# beside the macro's obstruction breaks the M5 spacing rule against it.
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo $::env(PDN_MACRO_HALO)
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out/pdn_$net.rpt
}
source $::env(FLOW_DIR)/checks.tcl
require_supply_pins

write_db $out/pdn.odb
write_def $out/pdn.def
