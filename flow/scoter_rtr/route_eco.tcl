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
source [file dirname [info script]]/route_calls.tcl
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
set ::transition_aim 120

extract_whole $out/route_eco_before.spef {SS FF}
set_max_transition $::transition_aim [current_design]
report_eco "route, aim $::transition_aim ps"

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

# One repair on the routed top, then a route of the nets that it changed
proc repair_step {step repair} {
  global out route_options
  set snapshot [layout_snapshot]
  global_route -start_incremental
  uplevel #0 $repair
  report_eco "$step, repaired"
  lassign [changed_cells $snapshot] added resized moved
  if {[llength $added] + [llength $resized] + [llength $moved] == 0} {
    global_route -end_incremental
    puts "route eco $step: no cell changed, nothing to route"
    return
  }
  route_changes $snapshot $step M2 M7 $out/route_eco $route_options {SS FF}
  report_eco "$step, routed"
}

# setup, and repeaters onto partition pins
# Ends that miss get a repair that may add buffers first, since the rounds
# below repair setup by sizes alone. It comes ahead of them because its
# buffers can drive long wires, whose slew the rounds then repair. The
# repeaters that move onto partition pins move in the same step, so that
# the step's snapshot sees them as moved: they are legalized and their
# nets routed again with its changes.
set start [layout_snapshot]
repair_step setup {
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "route eco: [repeaters_to_partition_pins] repeaters moved to partition pins"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Three rounds, repeaters in the first (eco/common.tcl). Setup aims at
# 30 ps on sign-off's extraction. In the first trial the repeaters of
# round 1 took a lane end from +15.7 to -90.6 ps once routed (a new BUFx3
# drove 34 fF at 143 ps), which sizes mended on the real wires in round 2.
foreach round {1 2 3} {
  eco_round $round [expr {$round == 1}] 30 M2 M7 $out/route_eco $route_options {SS FF}
}

# B0's transition limit
# A last round grows the drivers of pins over B0's 100 ps, by sizes alone
# and in their own flavour, so that the B0 ECO, which may change only 4% of
# the top's instances, is left with few of them. Repeaters at 100 ps on the
# routed top took thousands of buffers and the route did not recover.
set ::transition_aim 100
set_max_transition $::transition_aim [current_design]
eco_round b0_limit 0 30 M2 M7 $out/route_eco $route_options {SS FF}

# Repeaters on detours
# A net whose straight line crosses a partition is routed round it, and
# the repair places its repeaters by the straight line. In run 024 two such
# nets between the knee band and the channel below W ran 173 and 209 um
# for 85 um between their pins, at 166 and 210 ps from a BUFx24, and three
# more rounds changed nothing. A pin still over sign-off's 140 ps gets a
# repeater at the edge of the partition that its net goes round, nearest
# to the middle of the straight line and inside the routed wire's box.
proc repeaters_on_detours {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round(2.3 * $dbu)}]
  set added 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    # A partition is under dont_touch, and the tool refuses a buffer in
    # front of its pin, so such a pin is reported and left.
    if {[$inst isDoNotTouch]} {
      puts "route eco: $name lies on [$inst getName], under dont_touch, and is left over the limit"
      continue
    }
    set load [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} continue
    set wire [[$net getWire] getBBox]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    set best ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$mx <= [$box xMin] || $mx >= [$box xMax] || $my <= [$box yMin] || $my >= [$box yMax]} continue
      foreach point [list [list [expr {[$box xMin] - $gap}] $my] [list [expr {[$box xMax] + $gap}] $my] \
          [list $mx [expr {[$box yMin] - $gap}]] [list $mx [expr {[$box yMax] + $gap}]]] {
        lassign $point x y
        if {$x < [$wire xMin] || $x > [$wire xMax] || $y < [$wire yMin] || $y > [$wire yMax]} continue
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
      }
    }
    if {$best eq ""} continue
    lassign $best distance x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name detour
    incr added
  }
  return $added
}

set ::transition_aim 140
set_max_transition $::transition_aim [current_design]
if {[pins_over_limit] > 0} {
  repair_step detours {
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "route eco: [repeaters_on_detours] repeaters on detours"
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# hold
# The constraints are read again on each extraction, so the input budgets
# count from the mean clock arrival on the extracted wires here, as at
# sign-off, and the link inputs' hold at FF shows as it will be judged.
# The repair keeps the margin of the tree stage.
if {[sta::worst_slack -min] < 10} {
  repair_step hold { repair_timing -hold -hold_margin 10 }
}
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

set_max_transition 140 [current_design]
report_eco "route eco, sign-off's limit of 140 ps"
report_changes $start

write_db $out/route_eco.odb
write_def $out/route_eco.def
