# scoter_port clock tree, timing and hold repair
source $::env(FLOW_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock wires are estimated as M5, which carries the trunks at 19 ohm/um,
# not as the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# port buffers
# Every port that switches gets a buffer of its own, so that the top sees
# one known pin load and drive. Ports held by case analysis and rclk are
# left out. They start as RVT, so that repair alone spends SLVT on them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A port that placement repair has already given a single buffer gets no
# second one, and setup repair later removes that buffer as one of its own
# (six cfg_weight bits lost theirs). Only these port nets are kept
# dont_touch, because keeping every port net so cost 10 to 20 ps of setup.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[string match input* [$buffer getName]] || [string match output* [$buffer getName]]} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets kept: $port_nets"
detailed_placement

# The banks' clock pins leave the net while the tree is built, so that the
# tree builder does not give them a macro tree of their own. They join the
# register tree at its last level below.
set clock_net [[$block findBTerm rclk] getNet]
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend bank_pins [list $inst $iterm]
  $iterm disconnect
}
puts "bank clock pins off the tree: [llength $bank_pins]"

# tree
# Skew is bounded at 10 ps, because the tree builder otherwise spends it on
# setup, and sign-off wants the port registers within 30 ps of the mean
# arrival after routing and derates have added their share.
# Each column's gated tree spans the partition's width. In run 018 its
# first net ran 215 um from one BUFx12f to four quarter buffers, 10 to
# 165 um along the bottom edge, and reached 110.6 ps at sign-off's slow
# corner against the 100 ps of clock nets (seen by the later stepping's
# check), which the tree builder's estimate had passed. Cells of the tree
# are therefore at most 60 um apart.
clock_tree_synthesis -max_skew 10 -max_sink_slew 70 -distance_between_buffers 60

# banks on the register tree
# Each bank gets a buffer of its own beside a last-level buffer of the
# ungated tree and from the same net, so it is clocked like the registers
# around it without loading a leaf with its 50 fF. A BUFx12f keeps that
# load within the clock slew limit at the slow corner.
proc gated {inst} {
  while {$inst ne "NULL"} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return 0 }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} continue
  dict set leaf_buffers [$buffer getName] $buffer
}
set ungated {}
dict for {name buffer} $leaf_buffers {
  if {![gated $buffer]} { lappend ungated $buffer }
}
puts "last-level buffers: [dict size $leaf_buffers], ungated: [llength $ungated]"
if {![llength $ungated]} { error "no ungated last-level clock buffer for the banks" }

set banks {}
foreach entry $bank_pins {
  lassign $entry inst iterm
  dict lappend banks [$inst getName] $iterm
}
dict for {name iterms} $banks {
  set box [[lindex $iterms 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  set distance 0
  foreach buffer $ungated {
    set location [$buffer getLocation]
    set gap [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$nearest eq "" || $gap < $distance} { set nearest $buffer; set distance $gap }
  }
  set parent NULL
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
  }
  set master [$db findMaster BUFx12f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  set bank_net [odb::dbNet_create $block "${name}_clock"]
  $bank_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $bank_net }
  }
  foreach iterm $iterms { $iterm connect $bank_net }
  # The buffer stands beside the leaf, so that the leaf's input net gains
  # only its pin and the buffer drives the wire to the bank. Placed at the
  # bank, its wire of up to 39 um on the leaf's input net made that leaf's
  # 17 registers 31 ps late behind a BUFx2, some of them on port paths.
  # A bank farther than 30 um gets its buffer halfway: in run 025 a 65 um
  # wire from the leaf reached the bank's clock pins at 104.7 ps, over the
  # later stepping's limit, which cannot touch the tree.
  lassign [$nearest getLocation] buffer_x buffer_y
  if {$distance > 30 * [$block getDbUnitsPerMicron]} {
    set buffer_x [expr {($buffer_x + $x) / 2}]
    set buffer_y [expr {($buffer_y + $y) / 2}]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "bank %s: buffer %s beside %s, %.1f um away" $name [$master getName] [$nearest getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# The tree with the banks on it is taken as the tree, so that the repair
# on extracted wires may still even it out (a step of the layout tool).
if {[info exists ::env(FLOW_TREE_KEPT)]} { source $::env(FLOW_TREE_KEPT) }

# constraints behind the tree
# The port budgets are measured from the registers' mean clock arrival once
# the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition 100 [current_design]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair
# Hold is repaired at both corners with a small margin, so that the later
# stepping's 10 ps of hold uncertainty needs few new cells.
repair_design -case_ports
repair_held_nets {scan_en test_mode}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# legal placement
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_clock_skew
report_corners
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/4_cts_hold.rpt
save_stage 4_cts
