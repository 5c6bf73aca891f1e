read_db $::env(QUIRE_ODB)
write_verilog $::env(QUIRE_NETLIST)
