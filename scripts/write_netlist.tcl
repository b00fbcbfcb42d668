# Netlist of a layout database, as the simulator reads it

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
