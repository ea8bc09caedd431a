# scoter_port floorplan: outline, banks, pins and taps
source $::env(FLOW_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline
# The core holds the synthesized netlist at 46% utilization with an aspect of
# 2.5, its rows and sites rounded to 4 past a multiple of 8. The width sets
# the M7 tracks of the lane nets that pass over a column at the top, and
# 1,656 lane and crossbar pins share the bottom edge. The rounding puts the
# die's width and height 24 nm past a multiple of the 48 nm pitch of M4 and
# M5, so a copy at the top has its pins on the top's tracks in every
# orientation once its origin is on the 48 nm grid.
set row_height 0.270
set site_width 0.054
set core_margin 1.080
set rows 284
set sites 3532
set core_height [expr {$row_height * $rows}]
set core_width [expr {$site_width * $sites}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Start utilization, with every flop counted at the size of its scan twin
# because the swap comes after this stage
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "outline: cells and banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
  $area $core_width $core_height $die_width $die_height [expr {100.0 * $area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# banks
# The four banks stand in two columns of two, flush with the bottom and top
# core edges. The left column (R0) has its pins towards the receive register
# and write queues at the link edge, the right column (MY) towards the head
# windows and lanes. The columns stand back to back, so no row is left
# between them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} { error "expected 4 banks, found [llength $banks]" }

set bank_width 8.360
set bank_height 28.000
set bank_halo 2.000
set left_column [expr {$core_margin + $site_width * round(0.2 * $core_width / $site_width)}]
set right_column [expr {$left_column + $bank_width}]
set bottom_row $core_margin
set top_row [expr {$core_margin + $row_height * floor(($core_height - $bank_height) / $row_height)}]
if {$top_row - $bottom_row < $bank_height + 2 * $bank_halo + 10 * $row_height} {
  error "core of $core_height um is too low for two banks and a channel"
}
foreach bank $banks location [list \
    [list $left_column $bottom_row R0] [list $left_column $top_row R0] \
    [list $right_column $bottom_row MY] [list $right_column $top_row MY]] {
  lassign $location x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  puts "bank [$bank getName] at $x $y $orientation"
}

# taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# pins
# The link faces the neighbour on the left edge, and rrst_n joins it because
# it gates only link_out_valid and link_in_credit. Side pins use M4 alone:
# M4 and M6 tracks are offset unlike, so a copy mirrored across them could
# not have both layers on the top's tracks.
#
# The top reaches every other pin from M7, its only layer over the
# partitions, so they sit on M5 on the top and bottom edges. The lanes and
# the crossbar inputs fill the bottom edge, which faces a 40 um ring in S, E
# and Core, so that the lanes of E and Core leave through the rings and not
# through the 15 um channel above E. The bottom edge is sliced by lane bit:
# the own lane's pin of one bit stands among the five crossbar inputs of the
# same bit.
#
# E, LLC and Core are mirrored in x, so a slice at x lands at W - x in them.
# The twelve bits that the partition reads (valid, vc, tail and the route
# bits data[6:0]) take the middle of the edge. The payload bits, which the
# partition only carries, stand in mirror pairs around them, data[8 + k] at
# slice k and data[36 + k] at slice 68 - k, with data[7] in the centre. The
# top connects each payload bit of a mirrored copy to its partner's pin, so
# a lane net meets its pins at the same x in every copy.
set edge_margin 2.0
set m5 [[ord::get_db_tech] findLayer M5]
set m5_width [expr {double([$m5 getWidth]) / $dbu}]
set m5_tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  set x [expr {double($x) / $dbu}]
  if {$x >= $edge_margin && $x <= $die_width - $edge_margin} { lappend m5_tracks $x }
}

proc place_edge_pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $::m5_width 0.084] -force_to_die_boundary
}

set middle {{valid 0} {vc 0} {vc 1} {vc 2} {tail 0} {data 0} {data 1} {data 2} {data 3} {data 4} {data 5} {data 6}}
set slices {}
for {set k 0} {$k < 28} {incr k} { lappend slices [list data [expr {8 + $k}]] }
lappend slices {*}[lrange $middle 0 5] {data 7} {*}[lrange $middle 6 end]
for {set k 27} {$k >= 0} {incr k -1} { lappend slices [list data [expr {36 + $k}]] }
if {[llength $slices] != 69 || [lsearch $slices {data 7}] != 34} {
  error "bottom edge: slices out of order"
}

set widths {valid 1 vc 3 tail 1 data 64}
set lanes 4
set slots 5
set bottom_pins {}
foreach slice $slices {
  lassign $slice field bit
  set width [dict get $widths $field]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set slot 0} {$slot < $slots} {incr slot} {
      if {$slot == $slots / 2} { lappend bottom_pins "lane_${field}\[[expr {$lane * $width + $bit}]\]" }
      lappend bottom_pins "xbar_${field}\[[expr {($slot * $lanes + $lane) * $width + $bit}]\]"
    }
  }
}
set step [expr {double([llength $m5_tracks] - 1) / ([llength $bottom_pins] - 1)}]
foreach name $bottom_pins index [lsearch -all $bottom_pins *] {
  place_edge_pin $name [lindex $m5_tracks [expr {round($index * $step)}]] 0
}

# rclk is fixed at the middle of the top edge, which faces a channel in
# every orientation at the top. The allocator's pins, the configuration and
# the test controls stand together at the right end of the top edge, every
# third track. In every copy that end faces a 20 um ring or the channel
# between the columns, so their nets reach the knee band there and leave M7
# over the partitions to the lanes.
set clock_track [expr {[llength $m5_tracks] / 2}]
place_edge_pin rclk [lindex $m5_tracks $clock_track] $die_height
set link_pins {}
set top_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match link_* $name] || $name eq "rrst_n"} {
    lappend link_pins $name
  } elseif {![regexp {^(xbar_(valid|vc|tail|data)|lane_.*|rclk|scan_in|scan_out)(\[|$)} $name]} {
    lappend top_pins $name
  }
}
set top_pins [lsort -dictionary $top_pins]
set last [expr {[llength $m5_tracks] - 1}]
if {$last - 3 * [llength $top_pins] < $clock_track + 3} {
  error "top edge: [llength $top_pins] pins do not fit right of rclk"
}
foreach name $top_pins index [lsearch -all $top_pins *] {
  place_edge_pin $name [lindex $m5_tracks [expr {$last - 3 * ([llength $top_pins] - 1 - $index)}]] $die_height
}

# link on the left edge
# Each payload bit stands next to its mirror partner, because the copies
# mirrored in x carry bit b on its partner's pin. Their link edges then give
# the bits in the order of the other copies but for swaps of neighbours, so
# the east edge of one router still meets the west edge of the next.
set_io_pin_constraint -pin_names $link_pins -region left:*
foreach bus {link_in_data link_out_data} {
  for {set flit 0} {$flit < 4} {incr flit} {
    for {set bit 8} {$bit < 36} {incr bit} {
      set first [expr {64 * $flit + $bit}]
      set_io_pin_constraint -pin_names [list "$bus\[$first\]" "$bus\[[expr {$first + 28}]\]"] -group -order
    }
  }
}

# Scan chains are stitched by location in horizontal bands, chain 0 at the
# top, so each chain's pins sit on the right edge at its own band.
set chains 8
set band [expr {$die_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set high [expr {$die_height - $chain * $band - 1.0}]
  set low [expr {$high - $band + 2.0}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region right:$low-$high
}
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance $edge_margin

report_design_area
save_stage 2_1_floorplan
