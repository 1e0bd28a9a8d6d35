set out $::env(PNR_DIR)
file mkdir $out

# LIBRARIES
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# NETLIST FIGURES
set cell_area 0.0
set cells 0
set flops 0
set unit_area [dict create]
set figures [open $out/floorplan_figures.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        puts $figures "macro\t[$inst getName]\t[$master getWidth]\t[$master getHeight]"
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* [$master getName]]} {
        incr flops
    }
    if {[regexp {^(u_[a-z0-9]+)\\?[./]} [$inst getName] -> unit]} {
        if {![dict exists $unit_area $unit]} {
            dict set unit_area $unit 0.0
        }
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
puts $figures "dbu\t[$block getDefUnits]"
puts $figures "site\t[$site getWidth]\t[$site getHeight]"
puts $figures "tap\t[$tap getWidth]\t[$tap getHeight]"
foreach layer [list $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
    puts $figures "pitch\t$layer\t[[$tech findLayer $layer] getPitch]"
}
puts $figures "cell_area\t$cell_area"
puts $figures "cell_count\t$cells"
puts $figures "flop_count\t$flops"
dict for {unit area} $unit_area {
    puts $figures "unit_area\t$unit\t$area"
}
foreach bterm [$block getBTerms] {
    puts $figures "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]"
}
close $figures

# PLAN
exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py $out/floorplan_figures.tsv $out/plan >@ stdout

# OUTLINE
source $out/plan/outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS, KEEP-OUTS AND REGIONS
# The cells that drive a macro's inputs go into an exclusive region in its channel. With
# only QN on the kit's flops, each input register reaches its pin through an inverter,
# so the walk steps back over inverters and buffers to the register behind them.
source $::env(FLOW_DIR)/channels.tcl

proc channel_region {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set macro [$block findInst $name]
    set region_name "[regsub -all {\\?[./]} [regsub {\\?[./]u_macro$} $name {}] _]_channel"
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach inst [input_drivers [$iterm getNet] 2] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "Channel $region_name: $members cells"
}

# Units that the plan gives a place of their own join a guide region there.
proc unit_region {name x0 y0 x1 y1 pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    puts "Region $name: $members cells"
}
source $out/plan/macros.tcl

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PINS
source $out/plan/pins.tcl

# STARTING UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "Starting utilization: %.1f um2 of cells, taps and macros over %.1f um2 of core, %.2f%%" \
    $used $core_area [expr {100 * $used / $core_area}]]

write_db $out/floorplan.odb
write_def $out/floorplan.def
