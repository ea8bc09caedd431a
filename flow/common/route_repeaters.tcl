# Repeaters at the middle of routed wires, for pins over the transition limit

# point of a routed wire as far from (x0, y0) as from (x1, y1), preferring
# the point farthest from both where the wire goes round
proc wire_middle {wire x0 y0 x1 y1} {
  set step 500
  set best ""
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set xa [$shape xMin]
    set xb [$shape xMax]
    set ya [$shape yMin]
    set yb [$shape yMax]
    if {$xb - $xa >= $yb - $ya} {
      set y [expr {($ya + $yb) / 2}]
      set points [lmap x [concat [stepped $xa $xb $step] $xb] { list $x $y }]
    } else {
      set x [expr {($xa + $xb) / 2}]
      set points [lmap y [concat [stepped $ya $yb $step] $yb] { list $x $y }]
    }
    foreach point $points {
      lassign $point x y
      set near [expr {abs($x - $x0) + abs($y - $y0)}]
      set far [expr {abs($x - $x1) + abs($y - $y1)}]
      set key [list [expr {abs($near - $far) / $step}] [expr {-($near + $far)}] $x $y]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best $key
      }
    }
  }
  return [lrange $best 2 3]
}

proc stepped {from to step} {
  set values {}
  for {set value $from} {$value < $to} {incr value $step} { lappend values $value }
  return $values
}

# A pin on a partition may get a repeater in front of it, so the
# partition's dont_touch is lifted for the insertion alone.
proc repeaters_on_routes {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set load [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} continue
    if {[[$net getWire] getLength] < 30 * $dbu} continue
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set middle [wire_middle [$net getWire] $x0 $y0 $x1 $y1]
    if {$middle eq ""} continue
    lassign $middle x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_fix
    $inst setDoNotTouch $kept
    incr added
  }
  return $added
}

# One round on the routed design: drivers grow, pins still over get
# repeaters on their routed wires, setup repair with SETUP_MOVES keeps the
# margin, and the changed nets are routed again and extracted whole
# (eco/common.tcl).
proc repeater_round {label step setup_margin bottom top prefix route_options {setup_moves size}} {
  set snapshot [layout_snapshot]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "$label: [stronger_drivers] drivers to a larger size"
  puts "$label: [repeaters_on_routes] repeaters on routed wires"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves
  }
  report_eco "$label, repaired"
  route_changes $snapshot $step $bottom $top $prefix $route_options {SS FF}
  report_eco "$label, routed"
}
