# scoter_rtr fillers, final database and netlist, extraction and report

set out $::env(TOP_BUILD)
set final $out/final
file mkdir $final
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/signoff_extraction.tcl
read_db $out/route_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}

# fillers
# Plain fillers close every row. Decap cells are left out, because their
# metal, added behind the router, can break spacing to its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $final/scoter_rtr.odb
write_verilog $final/scoter_rtr.v
write_sdc $final/scoter_rtr.sdc

# parasitics, one extraction read at both corners
signoff_extraction $final/scoter_rtr.def $final/scoter_rtr.spef
read_parasitics $final/scoter_rtr.spef {SS FF}

# report
set_max_transition 100 [current_design]
report_design_area
report_corners
report_tns
report_tns -min
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/final_hold.rpt
