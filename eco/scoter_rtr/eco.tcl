# scoter_rtr B0: hold, transition and setup repair on the A0 routed database,
# with the partitions' B0 views
set final $::env(ECO_FINAL)
file mkdir $final
source $::env(FLOW_ROOT)/flow/scoter_rtr/corners.tcl
source $::env(FLOW_ROOT)/eco/common.tcl
source $::env(FLOW_ROOT)/flow/scoter_rtr/route_calls.tcl
source $::env(FLOW_ROOT)/flow/common/signoff_extraction.tcl
source $::env(FLOW_ROOT)/flow/common/route_repeaters.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS ECO_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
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
# Drivers grow first and keep their flavour, since the top's SLVT share
# stands at 24% against the specification's 25%. A pin still over gets a
# repeater at the middle of its routed wire. In run 027 the layout tool's
# repair on extracted wires put 2,063 repeaters on the first route's
# 2,333 nets, and with 1,246 resized drivers the ECO stood at 4.0% of the
# instances before its last rounds. The aim is 99 ps, since the flow
# extracts as sign-off does, and at 95 ps the same passes resized 2,306
# drivers.
set ::transition_aim 99
set_max_transition $::transition_aim [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pass {1 2 3 4} {
  puts "eco transition: [stronger_drivers] drivers to a larger size"
}
puts "eco transition: [repeaters_on_routes] repeaters on routed wires"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_eco transition
report_changes $snapshot

# setup recovery
# With the partition's B0 views, two ends of run 029's A0 missed by 1.9 ps:
# a partition output behind two small buffers, and a crossbar select behind
# a chain of three. Sizes alone left them, so buffers may also go and cells
# may take a faster flavour.
set setup_moves {size unbuffer vt_swap}
repair_timing -setup -sequence $setup_moves
report_eco setup
report_changes $snapshot

set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }
route_changes $snapshot first $eco_bottom_layer $eco_top_layer $final/eco_route $route_options {SS FF}
report_eco "first route"
report_changes $snapshot

# Rounds on sign-off's extraction, as the first step, each routed again.
# A reroute leaves new pins over the limit on the nets that it routes
# again, so the rounds go on until none is over, four at most.
foreach round {1 2 3 4} {
  if {[pins_over_limit] == 0} break
  repeater_round "round $round" $round 15 $eco_bottom_layer $eco_top_layer $final/eco_last $route_options $setup_moves
}
report_changes $snapshot
set_max_transition 100 [current_design]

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
