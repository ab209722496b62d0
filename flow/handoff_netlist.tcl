# Hand-off netlist

read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
puts "handoff: wrote $::env(NETLIST_OUT)"
