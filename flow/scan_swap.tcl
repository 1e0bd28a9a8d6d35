# SCAN FLOP SWAP
# The kit's scan flops have two more pins than the plain ones, so the database cannot swap
# the master in place. Each flop is rebuilt under its own name with its scan twin of the
# same drive and threshold, and its old connections. SI follows D until the chains are
# stitched after placement, so no input floats and no new net pulls on the placer.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavor]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            error "[$inst getName]: $master has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "[$inst getName]: the scan twin of $master is not in the libraries"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    incr swapped
}
puts "Scan swap: $swapped flops now scan flops"
