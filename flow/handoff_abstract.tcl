set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(PNR_DIR)/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# BLOCKED ABSTRACT
# Every layer that the block uses is blocked over the whole die, with the pins inside.
# The obstruction is cut back around the pins afterwards, from the shapes written below.
write_abstract_lef -bloat_occupied_layers $out/abstract_blocked.lef

# SIGNAL LAYERS
# The layers above the signal routing are taken to hold the supply grid alone. A signal
# wire or pin there stops the abstract, because it would be written as free metal.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                               $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > $top_signal_level} {
            error "net [$net getName] has wire on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
                error "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SUPPLY SHAPES
# Every supply shape above the signal layers, via enclosures included, in database units.
set shapes [open $out/abstract_supply.tsv w]
puts $shapes "# net\tlayer\tx0\ty0\tx1\ty1, database units of [$block getDefUnits] per um"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $top_signal_level} {
                    puts $shapes [join [list [$net getName] [$layer getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
                    incr count
                }
            }
        }
    }
}
close $shapes
if {$count == 0} {
    error "no supply shape above $::env(MAX_ROUTING_LAYER)"
}
puts "supply shapes above $::env(MAX_ROUTING_LAYER): $count"
