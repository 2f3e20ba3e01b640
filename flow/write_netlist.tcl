# Chennai-GRE netlist of a stage database

read_db $::env(GRE_INPUT)
write_verilog $::env(GRE_NETLIST)
