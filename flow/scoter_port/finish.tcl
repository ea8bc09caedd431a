# scoter_port fillers, extraction and final views
source $::env(FLOW_ROOT)/flow/common/setup.tcl

set final $::env(FLOW_FINAL)
file mkdir $final

# fillers
# Plain fillers close every row. Decap cells are left out, because their
# metal, added behind the router, can break spacing to its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/scoter_port.odb
write_def $final/scoter_port.def
write_verilog $final/scoter_port.v
write_sdc $final/scoter_port.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/scoter_port.spef
read_spef $final/scoter_port.spef

# report
set_max_transition 100 [current_design]
report_design_area
report_corners
report_tns
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_final_hold.rpt
