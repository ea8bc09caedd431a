# Netlist of a layout database, for the flat timer
read_db $::env(CHECK_INPUT)
write_verilog $::env(CHECK_OUTPUT)
