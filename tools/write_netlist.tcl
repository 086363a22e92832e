# Netlist of a stage's database, for the equivalence check
read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
