# scoter_rtr scan chains of the top's own flops, stitched by location after
# the global placement
#
# Chain 52 holds the hclk domain (the AHB slave's bus side), chains 48 to 51
# the rclk domain, so that no chain crosses a clock domain. The scan pins
# sit on the die's left edge beside the knee band, so each chain runs in an
# even number of lanes, left to right and back, and starts and ends at the
# left end of its band.

source [file dirname [info script]]/../common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a flop: the clock port behind its clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set domains [dict create rclk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {![dict exists $domains $port]} { error "flop [$inst getName] has no known clock ($port)" }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# order of one chain: lanes by height, snaking from the left edge and back
proc snake {flops lanes} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $flops [expr {$lane * [llength $flops] / $lanes}] [expr {($lane + 1) * [llength $flops] / $lanes - 1}]]
    if {$lane % 2 == 0} {
      lappend order {*}[lsort -real -increasing -index 1 $part]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $part]
    }
  }
  # A chain must not end on a synchronizer's first stage, whose capture is
  # not stable: the last plain flop moves to the end.
  if {[string match *first_stage* [[lindex $order end 0] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} { error "chain of synchronizers alone" }
    set plain [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $plain
  }
  return $order
}

proc stitch {chain order} {
  set block [ord::get_db_block]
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
  # scan_out was tied low in the netlist; the tie cell goes once it drives
  # nothing else.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tied
  }
  $scan_out connect $previous
  puts "chain $chain: [llength $order] flops, last [[lindex $order end 0] getName]"
}

# rclk: four bands by height, equal in count
set rclk [lsort -real -decreasing -index 2 [dict get $domains rclk]]
set count [llength $rclk]
for {set index 0} {$index < 4} {incr index} {
  set band [lrange $rclk [expr {$index * $count / 4}] [expr {($index + 1) * $count / 4 - 1}]]
  stitch [expr {48 + $index}] [snake $band 4]
}
stitch 52 [snake [dict get $domains hclk] 2]
