# Netlist of a saved stage for simulation

read_db $::env(DB)
write_verilog $::env(OUT)
