# scoter_port scan chains, stitched by location after the first global placement

source $::env(FLOW_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set lanes_per_band 4

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Chain k takes the k-th band of flops from the top, equal in count. Inside
# a band the chain runs in an even number of lanes, right to left and back,
# so it starts and ends at the right edge where its pins are.
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set order {}
  for {set lane 0} {$lane < $lanes_per_band} {incr lane} {
    set part [lrange $band [expr {$lane * [llength $band] / $lanes_per_band}] [expr {($lane + 1) * [llength $band] / $lanes_per_band - 1}]]
    if {$lane % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -real -increasing -index 1 $part]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # scan_out was tied low in the netlist, directly or through a port
  # buffer. The cells that drove it go once they drive nothing else, so no
  # dead net keeps the port's name.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tied
  }
  $scan_out connect $previous
  puts "chain $chain: [llength $order] flops"
}
