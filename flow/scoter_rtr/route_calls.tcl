# More route calls for the top's ECO routes

# In run 028's route_eco, three shorts at E's lower left corner, beside the
# stacked vias of the VDD strap 0.1 um from E's edge, outlasted the four
# calls of route_changes (eco/common.tcl), though each call left fewer (11,
# 7, 3). At the top a route goes on for up to four more calls, each with the
# nets at the markers routed afresh. The partition keeps four.
rename route_changes route_changes_in_four_calls
proc route_changes {snapshot step bottom top prefix route_options corners} {
  if {![catch {route_changes_in_four_calls $snapshot $step $bottom $top $prefix $route_options $corners} message]} {
    return
  }
  if {![string match "*the route left markers*" $message]} {
    error $message $::errorInfo
  }
  set calls 4
  while {[file size ${prefix}_drc.rpt] > 0 && $calls < 8} {
    incr calls
    set nets [marker_nets ${prefix}_drc.rpt]
    puts "route eco $step: markers left, [llength $nets] nets at them routed afresh, route call $calls"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc ${prefix}_drc.rpt -verbose 1 {*}$route_options
  }
  if {[file size ${prefix}_drc.rpt] > 0} {
    error "route eco $step: the route left markers after $calls calls, see ${prefix}_drc.rpt"
  }
  extract_whole ${prefix}_$step.spef $corners
}
