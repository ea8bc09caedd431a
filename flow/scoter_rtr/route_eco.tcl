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
source [file dirname [info script]]/../common/signoff_extraction.tcl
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

# 120 ps against sign-off's 140 ps, so that fewer pins are left over
# B0's 100 ps limit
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

# A repeater whose input is over the aim and which a partition's output
# drives alone has a driver that cannot grow. It moves onto the pin, and
# the legalizer puts it in the nearest free site, so the partition's wire
# becomes short (run 023: 124 um of wire to a repeater 12 um from the pin,
# 211 ps here and 193 ps at sign-off).
proc repeaters_to_partition_pins {} {
  set moved 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    set box [$driver getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    incr moved
  }
  return $moved
}

# Three rounds, repeaters in the first (eco/common.tcl), after the moves
# above. Setup aims at 30 ps on sign-off's extraction. In the first trial
# the repeaters of round 1 took a lane end from +15.7 to -90.6 ps once
# routed (a new BUFx3 drove 34 fF at 143 ps), which sizes mended on the
# real wires in round 2.
set start [layout_snapshot]
unset_case_analysis [get_ports {scan_en test_mode}]
puts "route eco: [repeaters_to_partition_pins] repeaters moved to partition pins"
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach round {1 2 3} {
  eco_round $round [expr {$round == 1}] 30 M2 M7 $out/route_eco $route_options {SS FF}
}
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

set_max_transition 140 [current_design]
report_eco "route eco, sign-off's limit of 140 ps"
report_changes $start

write_db $out/route_eco.odb
write_def $out/route_eco.def
