# Netlist of a stage's database
read_db $::env(ODB)
write_verilog $::env(OUT)
