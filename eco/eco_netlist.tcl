# Malawi-TSO ECO start netlist

read_db $::env(TSO_ECO_START)
write_verilog $::env(TSO_ECO_NETLIST)
puts "eco: wrote $::env(TSO_ECO_NETLIST) from $::env(TSO_ECO_START)"
