# Gate-level netlist of a layout database, for the scan shift check
read_db $::env(IN_DB)
write_verilog $::env(OUT_V)
