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
source [file dirname [info script]]/../common/signoff_extraction.tcl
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

# Two rounds at most, each routed and extracted whole
set start [layout_snapshot]
foreach round {1 2} {
  set snapshot [layout_snapshot]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "slew fix $round: [stronger_drivers] drivers to a larger size"
  puts "slew fix $round: [repeaters_on_routes] repeaters on routed wires"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {[sta::worst_slack -max] < 10} {
    repair_timing -setup -setup_margin 10 -sequence {size}
  }
  report_eco "slew fix $round, repaired"
  route_changes $snapshot fix$round M2 M7 $out/slew_fix $route_options {SS FF}
  report_eco "slew fix $round, routed"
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
