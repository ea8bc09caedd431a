# B0 ECO procedures of both levels: what changed, reports and driver repair

# Case analysis holds scan_en and test_mode, and the timer gives a held net
# no slew, so the transition limit is counted with it lifted.
proc pins_over_limit {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $count
}

proc report_eco {stage} {
  set slew [pins_over_limit]
  foreach scene {SS FF} {
    puts [format "eco %s, %s: setup %.1f ps, hold %.1f ps" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts [format "eco %s: %d setup ends, %d hold ends, %d pins over the transition limit" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $slew]
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets [$net getName] }
  }
  return $nets
}

# the clock tree's buffers, gates and sinks
proc clock_cells {nets} {
  get_cells -of_objects [get_nets $nets]
}

# {cells nets}: each cell's master and place, each net's pins
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# cells added, resized and moved since the snapshot, as three lists of names
proc changed_cells {snapshot} {
  set before [lindex $snapshot 0]
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  list $added $resized $moved
}

# Nets whose pins changed, or that reach a cell that was added, resized or
# moved: their wires no longer meet the pins.
proc changed_nets {snapshot} {
  set pins [lindex $snapshot 1]
  set touched [dict create]
  foreach name [concat {*}[changed_cells $snapshot]] { dict set touched $name 1 }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now [net_pins $net]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {$changed} { lappend nets $net }
  }
  return $nets
}

# Cells that the ECO left alone are locked while the legalizer places the
# new, resized and moved ones, so that no other cell moves.
proc place_changed_cells {snapshot} {
  set before [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc report_changes {snapshot} {
  lassign [changed_cells $snapshot] added resized moved
  puts [format "eco changes: %d cells added, %d resized, %d moved, of %d before" \
    [llength $added] [llength $resized] [llength $moved] [dict size [lindex $snapshot 0]]]
}

# Pins over their transition limit at any corner
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\))} $text
}

# Drivers of the nets with a pin over the limit, each once
proc slew_drivers {} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  dict values $drivers
}

# Each driver goes to the next faster threshold flavour. The twin has the
# same footprint and pins, so the wiring stays as routed.
proc faster_drivers {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [slew_drivers] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_R$} $master _L faster] && ![regsub {_L$} $master _SL faster]} continue
    set twin [$db findMaster $faster]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

# Each driver goes to the next larger size of its cell in its own flavour,
# leaving out the sizes that the flow does not use.
proc stronger_drivers {} {
  set swapped 0
  foreach inst [slew_drivers] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_(R|L|SL))$} [$master getName] -> family flavour]} continue
    set sizes {}
    foreach other [[$master getLib] getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $family]x\[0-9\]+f?$flavour\$" $name] || [string match *x1p* $name]} continue
      if {[$other getWidth] > [$master getWidth]} { lappend sizes [list [$other getWidth] $other] }
    }
    if {![llength $sizes]} continue
    $inst swapMaster [lindex [lsort -integer -index 0 $sizes] 0 1]
    incr swapped
  }
  return $swapped
}

# Input buffers whose pin is over the transition limit and whose net comes
# straight from an input port. Each is moved onto its port's pin, and the
# legalizer then puts it in the nearest free site, so the port's wire
# becomes short; its wire is routed again as that of a moved cell. Returns
# the number moved.
proc buffers_to_ports {} {
  set block [ord::get_db_block]
  set moved 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} continue
      set net [get_nets -quiet -of_objects $port]
      set pin [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $pin] != 1} continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} continue
    set box [[lindex $bterms 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    incr moved
  }
  return $moved
}

# The routed design extracted whole, written to FILE and read at each
# corner. A stage that sources flow/common/signoff_extraction.tcl extracts
# as sign-off does and reads its constraints again.
proc extract_whole {file corners} {
  global platform
  if {[llength [info procs signoff_extraction]]} {
    signoff_extraction [file rootname $file].def $file
    read_parasitics $file $corners
    return
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# signal nets named at the router's markers, clock nets left out
proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set names [regexp -all -inline {net:(\S+)} [read $file]]
  close $file
  set nets {}
  foreach {match name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net in $nets} continue
    lappend nets $net
  }
  return $nets
}

# The cells that changed since SNAPSHOT placed, the nets whose pins changed
# routed again on layers BOTTOM to TOP, and the whole extraction read
# (PREFIX_STEP.spef). Global routing is in its incremental mode.
proc route_changes {snapshot step bottom top prefix route_options corners} {
  place_changed_cells $snapshot
  set nets [changed_nets $snapshot]
  puts "route eco $step: [llength $nets] nets to route again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc ${prefix}_drc.rpt -verbose 1 {*}$route_options
  # A route that leaves markers goes on from its wires in a further call
  # (the top's B0, run 023: 15 shorts left after 18 passes, which stopped
  # the extraction). From the third call on, the nets at the markers lose
  # their wires and get new guides first, because in run 023's second
  # round 13 shorts at the partitions' corners outlasted three calls.
  set calls 1
  while {[file size ${prefix}_drc.rpt] > 0 && $calls < 4} {
    incr calls
    if {$calls >= 3} {
      set nets [marker_nets ${prefix}_drc.rpt]
      puts "route eco $step: markers left, [llength $nets] nets at them routed afresh, route call $calls"
      global_route -start_incremental
      foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      global_route -end_incremental
    } else {
      puts "route eco $step: markers left, route call $calls"
    }
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc ${prefix}_drc.rpt -verbose 1 {*}$route_options
  }
  if {[file size ${prefix}_drc.rpt] > 0} {
    error "route eco $step: the route left markers, see ${prefix}_drc.rpt"
  }
  extract_whole ${prefix}_$step.spef $corners
}

# One round on the routed design, against the transition limit that is set:
# drivers to larger sizes, input buffers to their pins, repeaters where
# REPEATERS is 1, setup by sizes with SETUP_MARGIN (ps), then
# route_changes. The clock tree is to be under dont_touch.
proc eco_round {round repeaters setup_margin bottom top prefix route_options corners} {
  set snapshot [layout_snapshot]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach pass {1 2 3} {
    puts "route eco $round: [stronger_drivers] drivers to a larger size"
  }
  # A port wire can go round after the first route: in run 025's partition
  # B0, xbar_data[600] took 17.8 fF of wire to a buffer 13 um away.
  puts "route eco $round: [buffers_to_ports] input buffers moved to their pins"
  if {$repeaters} { repair_design }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin -sequence {size}
  report_eco "round $round, repaired"
  route_changes $snapshot $round $bottom $top $prefix $route_options $corners
  report_eco "round $round, routed"
  report_changes $snapshot
}
