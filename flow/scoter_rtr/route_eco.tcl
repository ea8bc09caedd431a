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

proc extract_whole {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner {SS FF} {
    read_spef -corner $corner $file
  }
}

extract_whole $out/route_eco_before.spef
set_max_transition $aim [current_design]
report_eco "route, aim $aim ps"

# The clock tree stays as it is.
set clock_nets [clock_nets]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [clock_cells $clock_nets]
set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }

# One round: drivers to larger sizes, repeaters where asked, setup by sizes
# with the margin of the repair on extracted wires, then a detailed route
# of the nets that changed and the whole extraction again. In the first
# trial the repeaters of round 1 took a lane end from +15.7 to -90.6 ps
# once routed (a new BUFx3 drove 34 fF at 143 ps), which sizes mend on the
# real wires in round 2.
proc eco_round {round repeaters} {
  global out clock_nets route_options
  set snapshot [layout_snapshot]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach pass {1 2 3} {
    puts "route eco $round: [stronger_drivers] drivers to a larger size"
  }
  if {$repeaters} { repair_design }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 15 -sequence {size}
  report_eco "round $round, repaired"
  place_changed_cells $snapshot
  set nets [changed_nets $snapshot]
  puts "route eco $round: [llength $nets] nets to route again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/route_eco_drc.rpt -verbose 1 {*}$route_options
  extract_whole $out/route_eco_$round.spef
  report_eco "round $round, routed"
  report_changes $snapshot
}

set start [layout_snapshot]
eco_round 1 1
eco_round 2 0
eco_round 3 0
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

set_max_transition 140 [current_design]
report_eco "route eco, sign-off's limit of 140 ps"
report_changes $start

write_db $out/route_eco.odb
write_def $out/route_eco.def
