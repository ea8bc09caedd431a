# scoter_rtr last slew repair on the final top: repeaters on the routed wires

# route_eco's detour step places a repeater by the straight line between
# driver and pin and leaves a pin on a partition alone, and the threshold
# recovery then slows drivers without reading their slews. Run 027's final
# top still had 72 pins over 140 ps on the whole extraction: the scan inputs
# of W, S, E and Core at the end of 260 to 300 um of wire round W and S,
# repeaters in the strip below S whose wires ran up to twice their span, and
# the input buffers that drive the link inputs' hold buffers. Here a driver
# grows first, and a pin still over the aim gets a repeater at the middle of
# its routed wire, the point of the wire as far from the driver as from the
# pin. Only the nets that changed are routed again.
set out $::env(TOP_BUILD)
set final $out/final
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../../eco/common.tcl
source [file dirname [info script]]/route_calls.tcl
source [file dirname [info script]]/../common/signoff_extraction.tcl
source [file dirname [info script]]/../common/route_repeaters.tcl
read_db $final/scoter_rtr.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}

# The threshold recovery has set the SLVT share, so sizing keeps away from
# SLVT here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
read_parasitics $final/scoter_rtr.spef {SS FF}

# 130 ps against sign-off's 140 ps
set_max_transition 130 [current_design]
report_eco "final, aim 130 ps"

set clock_nets [clock_nets]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [clock_cells $clock_nets]
set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }
remove_fillers

# Four rounds at most, each routed and extracted whole. A repeater of one
# round can leave its own input over the aim, behind a driver that the
# round did not grow: run 028's second round left two such pins at 141 and
# 161 ps.
set start [layout_snapshot]
foreach round {1 2 3 4} {
  repeater_round "slew fix $round" fix$round 10 M2 M7 $out/slew_fix $route_options
  if {[pins_over_limit] == 0} break
}
report_changes $start

# fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

write_db $final/scoter_rtr.odb
write_verilog $final/scoter_rtr.v
signoff_extraction $final/scoter_rtr.def $final/scoter_rtr.spef
read_parasitics $final/scoter_rtr.spef {SS FF}

# report
set_max_transition 140 [current_design]
report_eco "final, sign-off's limit of 140 ps"
report_corners
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/final_hold.rpt
