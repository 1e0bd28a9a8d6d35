# A net that carries a port's name but not the port (the old net of a buffered port) is
# renamed. The Verilog writer would otherwise join it to the port with an assign and
# short the port buffer's input to its output.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        puts "port nets: net $name does not carry port $name and is renamed ${name}_internal"
        $net rename ${name}_internal
    }
}
