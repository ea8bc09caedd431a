# scoter_port floorplan: outline, banks, pins and taps
source $::env(FLOW_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline
# The core holds the netlist at 46% utilization, with every flop counted at
# the size of its scan twin because the swap comes after this stage.
set utilization 0.46
set aspect 2.0
set row_height 0.270
set site_width 0.054
set core_margin 1.080
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_height [expr {$row_height * round(sqrt($area / $utilization / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($area / $utilization / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells and banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]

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
set banks_right [expr {$right_column + $bank_width}]

# taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# pins
# The link faces the neighbour on the left edge, and rrst_n joins it because
# it gates only link_out_valid and link_in_credit. Lanes from the other
# partitions come in on the top and bottom edges, right of the banks; the
# partition's own lanes, requests, grants and the rest use the right edge.
# rclk is fixed at the middle of the top edge, which faces a channel in
# every orientation at the top.
set link_pins {}
set top_pins {}
set bottom_pins {}
set right_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match link_* $name] || $name eq "rrst_n"} {
    lappend link_pins $name
  } elseif {[regexp {^xbar_(valid|vc|tail|data)\[(\d+)\]$} $name -> field bit]} {
    set width [dict get {valid 1 vc 3 tail 1 data 64} $field]
    if {$bit / $width < 10} { lappend top_pins $name } else { lappend bottom_pins $name }
  } elseif {$name ne "rclk" && ![string match scan_in* $name] && ![string match scan_out* $name]} {
    lappend right_pins $name
  }
}
set pin_start [expr {$banks_right + 4.0}]
set pin_end [expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names $link_pins -region left:*
set_io_pin_constraint -pin_names $top_pins -region top:$pin_start-$pin_end
set_io_pin_constraint -pin_names $bottom_pins -region bottom:$pin_start-$pin_end
set_io_pin_constraint -pin_names $right_pins -region right:*
place_pin -pin_name rclk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Scan chains are stitched by location in horizontal bands, chain 0 at the
# top, so each chain's pins sit on the right edge at its own band.
set chains 8
set band [expr {$die_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set high [expr {$die_height - $chain * $band - 1.0}]
  set low [expr {$high - $band + 2.0}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region right:$low-$high
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0

report_design_area
save_stage 2_1_floorplan
