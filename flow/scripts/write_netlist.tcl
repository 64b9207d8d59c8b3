# Gate-level netlist of a database, for the scan and reset simulations
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
