read_db $::env(NETLIST_LAYOUT)
write_verilog $::env(NETLIST_FILE)
