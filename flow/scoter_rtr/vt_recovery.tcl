# scoter_rtr threshold recovery on the final database

set out $::env(TOP_BUILD)
set final $out/final
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/signoff_extraction.tcl
read_db $final/scoter_rtr.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_parasitics $final/scoter_rtr.spef {SS FF}
report_corners

source [file dirname [info script]]/../common/slvt_recovery.tcl
slvt_recovery 0.24 25.0
report_corners
report_tns

write_db $final/scoter_rtr.odb
write_verilog $final/scoter_rtr.v
signoff_extraction $final/scoter_rtr.def $final/scoter_rtr.spef
