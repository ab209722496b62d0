# Netlist of a stage for simulation

set odb $::env(ODB)
if {![file exists $odb]} {
    puts "FAIL power netlist: $odb is missing"
    exit 1
}
puts "power: netlist of $odb"
read_db $odb
write_verilog $::env(NETLIST)
puts "power: wrote $::env(NETLIST)"
