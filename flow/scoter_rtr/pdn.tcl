# scoter_rtr power grid: rails, M7 onto the partitions' M6 pins, M8 and M9 to the bumps

set out $::env(TOP_BUILD)
source [file dirname [info script]]/libraries.tcl
read_db $out/floorplan.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M7 straps, and the stacked vias from the rails below them, keep
# clear of the die's right edge and of the notch's edge, where the link pins
# of E and LLC stand on M4 and M6. At an offset of 2.7 um a VSS strap lay
# on each of those edges, and its vias took 1,200 of the router's
# violations (run 009).
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 4.5 -snap_to_grid

# The rows in the channel between the columns are 11 um long, and the pitch
# above gives them one VSS strap, at their right end. The repeaters at the
# channel's foot then dropped 1.85% on VSS (run 023). One more VSS strap
# runs just inside the rows' left end, past the tap cells' 2 um halo.
set left_column [[[ord::get_db_block] findInst u_port_s] getBBox]
set channel_x [expr {double([$left_column xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron] + 2.3}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset $channel_x -number_of_straps 1 \
  -nets VSS -snap_to_grid
# M8 and M9 carry no signals, and at the kit's 0.4 ohm a square they set
# most of the static drop between the bumps. Each takes the deck's widest
# strap (2 um) at its least spacing to a long edge (1 um), a third of the
# layer for each net.
add_pdn_stripe -grid top -layer M8 -width 1.984 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.984 -pitch 6.0 -offset 1.0

# The kit's default via arrays above M6 break the cut spacing rules, so every
# connection from V6 up gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -name partitions -instances {u_port_.*} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Edge pins off the M7 straps, and the M5 pins off their stacked vias. The
# first build gives the strap columns, and the grid is built again once the
# pins have moved: pdngen leaves out a stacked via wherever a pin stands, and
# a pin moved afterwards left the last VSS rail under the notch without vias
# east of x = 374.4 um (3.27% of static drop, run 017).
pdngen
source [file dirname [info script]]/pin_clearance.tcl
clear_pins_of_straps M7 0.1
clear_pins_of_straps M5 0.2 M7
pdngen -ripup
pdngen
global_connect

# Bump sites on a checkerboard spread from edge to edge, 17.5 um in from
# every edge and at most 35 um apart, so that the bumps of one rail are
# about 50 um apart and the die's edges are no farther from them than its
# middle. Each bump feeds the M9 straps of its net that run the whole
# height of its 16 um pad, and those strap pieces are the block's supply
# pins and sign-off's sources.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set notch [[lindex [$block getObstructions] 0] getBBox]
set bump_pitch [expr {35.0 * $dbu}]
set margin [expr {17.5 * $dbu}]
set pad [expr {round(16.0 * $dbu)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term($name) [$block findBTerm $name]
  if {$term($name) eq "NULL"} {
    set term($name) [odb::dbBTerm_create $net $name]
    $term($name) setSigType [$net getSigType]
  }
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps($name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set sources($name) {}
}

set span_x [expr {[$die dx] - 2 * $margin}]
set span_y [expr {[$die dy] - 2 * $margin}]
set columns [expr {int(ceil($span_x / $bump_pitch)) + 1}]
set rows [expr {int(ceil($span_y / $bump_pitch)) + 1}]
set step_x [expr {$span_x / ($columns - 1)}]
set step_y [expr {$span_y / ($rows - 1)}]
puts [format "bump array: %d columns %.3f um apart, %d rows %.3f um apart" \
  $columns [expr {$step_x / $dbu}] $rows [expr {$step_y / $dbu}]]
set bumps 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {round([$die xMin] + $margin + $i * $step_x)}]
    set y [expr {round([$die yMin] + $margin + $j * $step_y)}]
    if {$x + $pad / 2 > [$notch xMin] && $y + $pad / 2 > [$notch yMin]} {
      continue
    }
    set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($name) {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2 || $y0 > $y - $pad / 2 || $y1 < $y + $pad / 2} {
        continue
      }
      set pin [odb::dbBPin_create $term($name)]
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $pad / 2}] $x1 [expr {$y + $pad / 2}]
      $pin setPlacementStatus FIRM
      set center [expr {($x0 + $x1) / 2.0 / $dbu}]
      foreach offset {-6.0 0.0 6.0} {
        lappend sources($name) [format {["M9", %.3f, %.3f]} $center [expr {$y / double($dbu) + $offset}]]
      }
      incr fed
    }
    if {$fed} { incr bumps }
  }
}
puts "bump sites: $bumps"

set file [open $out/power_sources.toml w]
puts $file "\[power\]"
foreach name {VDD VSS} {
  puts $file "sources.$name = \[[join $sources($name) {, }]\]"
}
close $file

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
