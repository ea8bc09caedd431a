# scoter_rtr global and detailed routing

set out $::env(TOP_BUILD)
source [file dirname [info script]]/corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_transition 100 [current_design]

# VDD strap near the right end of the channel's rows
# The rows in the channel between the left column and E and CORE stop 2 um
# short of the right column, and the regular VDD strap past them stands
# over the partitions' halo, so their VDD rails get one more strap between
# the channel's second VSS strap and their right end. It stands 4.4 um
# from the right column, clear of the turns into that column's pins. It
# is drawn once the clock tree stands: drawn with the rest of the grid,
# its stacked vias changed the placement, and the tree built on that
# placement put the top's registers 60 ps ahead of the partitions' (run
# 030).
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name channel_end -voltage_domains CORE
set right_column [[[ord::get_db_block] findInst u_port_e] getBBox]
set channel_end [expr {double([$right_column xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron] - 4.4}]
add_pdn_stripe -grid channel_end -layer M7 -width 0.544 -pitch 10.8 -offset $channel_end -number_of_straps 1 \
  -nets VDD -snap_to_grid
add_pdn_connect -grid channel_end -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid channel_end -layers {M7 M8} -cut_pitch 0.080
pdngen
check_power_grid -net VDD

# Estimates on global routes follow the extraction rules, so that the
# repair and the judgement below see what extraction will find.
set_extraction_rules_file $platform/rcx_patterns.rules

# global route
# These are the settings of the top's first clean global route. M6 and M7
# carry only long straight wires and keep a smaller reserve than the
# layers below, which serve the cells' pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -congestion_report_file $out/route_congestion.rpt -allow_congestion -verbose

# repair on global routes
# Buffering here, at the 100 ps design limit or at sign-off's 140 ps, put
# 10,000 to 31,000 cells into the knee band and the channel below LLC, and
# the route that followed had 12,000 to 29,000 gcell edges short of tracks
# where the first had none. Setup is therefore mended by sizing alone, and
# slew and hold are left to the repair on extracted wires, which routes
# each change in detail.
estimate_parasitics -global_routing
report_corners
repair_timing -setup -repair_tns 100 -sequence {size vt_swap swap}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# overflow of the gcell edges that the router lists, which are its worst
proc listed_overflow {report} {
  set overflow 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> congestion]} {
      incr overflow $congestion
    }
  }
  close $file
  return $overflow
}

# judge the global route
estimate_parasitics -global_routing
report_design_area
report_corners
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/route_global_hold.rpt
write_db $out/route_global.odb
write_def $out/route_global.def

# A global route whose overflow is well past the 20,487 tracks of the
# first route that stayed within the router's reserve stops here, and so
# does one that misses setup by far. The estimate on global routes reads
# about 200 ps worse than the routed and repaired top (run 010: -234.6 ps
# against -28.3 ps), so the setup bound is -350 ps. The raw rrst_n tree to
# the link credit gates reads up to -306 ps here, and the repair on the
# extracted wires closes it.
set overflow [listed_overflow $out/route_congestion.rpt]
set worst [sta::worst_slack -max]
set floor -350
if {[info exists ::env(TOP_ROUTE_SETUP_FLOOR)]} { set floor $::env(TOP_ROUTE_SETUP_FLOOR) }
puts [format "global route: overflow %d, setup %.1f ps" $overflow $worst]
if {$overflow > 30000 || $worst < $floor} {
  error "global route not ready for the detailed route; read route_global_setup.rpt"
}

# antennas, where the technology has rules
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}
if {$antenna_rules} {
  repair_antennas -ratio_margin 20
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
} else {
  puts "no antenna rules in the technology"
}

# detailed route
# The layout tool's settings may give the router options of its own.
set route_options {}
if {[info exists top_route_options]} { set route_options $top_route_options }
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $out/route_drc.rpt -verbose 1 {*}$route_options
check_antennas

# repair on extracted wires, where the layout tool has a step for it
if {[info exists ::env(TOP_ROUTED_REPAIR)]} { source $::env(TOP_ROUTED_REPAIR) }

write_db $out/route.odb
write_def $out/route.def
