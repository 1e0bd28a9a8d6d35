set out $::env(PNR_DIR)
read_db $out/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.544 \
    -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 1.6 \
    -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 1.6 \
    -pitch $::env(PDN_M9_PITCH) -offset 4.0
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
# straps, starting 1 um in from the west edge to leave the pins' M5 access free.
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE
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
