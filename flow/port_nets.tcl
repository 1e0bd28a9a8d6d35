# The net on a buffered port takes the port's name. The Verilog writer otherwise joins it
# to the port with an assign, which a top that reads the netlist sees as a second net.
# Every hand-off session renames alike, so that the netlist, the parasitics and the
# timing views agree.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getName] eq $name} {
        continue
    }
    if {[$block findNet $name] ne "NULL"} {
        error "port $name is on net [$net getName], and another net already carries the name $name"
    }
    puts "port nets: net [$net getName] takes the name of port $name"
    $net rename $name
}
