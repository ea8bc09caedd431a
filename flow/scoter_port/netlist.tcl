# Netlist of the placed partition, for the equivalence check
source $::env(FLOW_ROOT)/flow/common/setup.tcl

write_verilog $build/3_place.v
