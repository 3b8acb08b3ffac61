read_db $::env(DDRS_ODB)
write_verilog $::env(DDRS_NETLIST)
