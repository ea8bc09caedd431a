# scoter_rtr B0: hold, transition and setup repair on the A0 routed database,
# with the partitions' B0 views
set final $::env(ECO_FINAL)
file mkdir $final
source $::env(FLOW_ROOT)/flow/scoter_rtr/corners.tcl
source $::env(FLOW_ROOT)/eco/common.tcl
source $::env(FLOW_ROOT)/flow/common/signoff_extraction.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS ECO_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set eco_bottom_layer M2
set eco_top_layer M7

# sign-off's extraction of A0
read_parasitics $::env(ECO_PARASITICS) {SS FF}
report_eco A0

# The clock tree is frozen.
set clock_nets [clock_nets]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [clock_cells $clock_nets]

set_global_routing_layer_adjustment $eco_bottom_layer-$eco_top_layer 0
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# hold
# The repair runs only where an end misses, because it also pads ends
# that meet hold narrowly.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold
}
report_eco hold
report_changes $snapshot

# transition
# The top's SLVT share stands at 24% against the specification's 25%, so
# drivers only grow and keep their flavour.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pass {1 2 3 4} {
  puts "eco transition: [stronger_drivers] drivers to a larger size"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_eco transition
report_changes $snapshot

# setup recovery
repair_timing -setup -sequence {size}
report_eco setup
report_changes $snapshot

# route
place_changed_cells $snapshot
set nets [changed_nets $snapshot]
puts "eco route: [llength $nets] nets"
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $final/eco_route_drc.rpt -verbose 1 {*}$route_options

# repair on extracted wires, where the layout tool has a step for it
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  source $::env(FLOW_ECO_REPAIR)
}
report_changes $snapshot

# Last rounds on sign-off's extraction, as the A0 top's route_eco stage,
# with repeaters in the first round only and setup aiming at 15 ps. A
# round's reroute leaves new pins over the limit on the nets that it
# routes again (run 023's trial: 29 before the first route, 161 after it,
# then 112 and 81), so the rounds go on until none is over, five at most.
# Repeaters in later rounds, and a repair aimed at 90 ps, each made the
# second round's reroute fail.
extract_whole $final/eco_last_before.spef {SS FF}
report_eco "whole extraction"
foreach round {1 2 3 4 5} {
  eco_round $round [expr {$round == 1}] 15 $eco_bottom_layer $eco_top_layer $final/eco_last $route_options {SS FF}
  if {[pins_over_limit] == 0} break
}
report_changes $snapshot

# Threshold recovery, only past the specification's 25%, since every swap
# counts as a resized instance
source $::env(FLOW_ROOT)/flow/common/slvt_recovery.tcl
slvt_recovery 0.25 15.0
report_eco "threshold recovery"
report_changes $snapshot

# fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

# B0 database, DEF, netlist and constraints
write_db $final/scoter_rtr.odb
write_verilog $final/scoter_rtr.v
write_sdc $final/scoter_rtr.sdc

# parasitics
signoff_extraction $final/scoter_rtr.def $final/scoter_rtr.spef
read_parasitics $final/scoter_rtr.spef {SS FF}

# report
report_eco B0
report_design_area
report_tns
report_tns -min
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/eco_limits.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $final/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $final/eco_hold.rpt
