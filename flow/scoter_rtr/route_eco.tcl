# scoter_rtr last slew repair on the routed top, on its whole extraction

# The repair on extracted wires works on its own quick extraction, which
# prices most nets roughly, and the route moves wires after it has judged
# them. The whole extraction of run 023's route still had 33 pins over
# 140 ps, up to 294 ps, most of them repeaters in the channel between W and
# the knee band whose wires ran up to ten times the span of their pins.
# Here the routed top is extracted whole, the drivers of the pins over the
# aim grow first, since a new size leaves the net's wires in place, the
# pins that are still over get repeaters, and only the nets that changed
# are routed again, by a whole detailed route.

set out $::env(TOP_BUILD)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../../eco/common.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off's extraction reads the long wires of the top about 10% slower
# than this one (run 018), so the aim is 120 ps against its 140 ps.
set aim 120

extract_whole $out/route_eco_before.spef {SS FF}
set_max_transition $aim [current_design]
report_eco "route, aim $aim ps"

# The clock tree stays as it is.
set clock_nets [clock_nets]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [clock_cells $clock_nets]
set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }

# Three rounds, repeaters in the first (eco/common.tcl). Setup keeps the
# 15 ps margin of the repair on extracted wires. In the first trial the
# repeaters of round 1 took a lane end from +15.7 to -90.6 ps once routed
# (a new BUFx3 drove 34 fF at 143 ps), which sizes mended on the real wires
# in round 2.
set start [layout_snapshot]
foreach round {1 2 3} {
  eco_round $round [expr {$round == 1}] 15 M2 M7 $out/route_eco $route_options {SS FF}
}
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

set_max_transition 140 [current_design]
report_eco "route eco, sign-off's limit of 140 ps"
report_changes $start

write_db $out/route_eco.odb
write_def $out/route_eco.def
