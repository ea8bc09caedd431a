# Top-level pins clear of the supply straps on their own layer

# The pins are placed with the floorplan, before the grid exists, and some
# M7 pins on the die edges and the notch landed on or beside an M7 strap.
# The detailed router found no access to 18 of them (DRT-0073). Each such
# pin moves along its edge to the nearest free track at least the gap from
# every strap, on a track that no other pin of the layer takes. The edges
# are full at two tracks a pin, so a moved pin may stand one track from
# its neighbour.
#
# With a strap layer named, pins of the first layer keep clear of that
# layer's straps, whose stacked vias down to the rails cross it: M5 pins on
# the top and bottom edges met those vias under the M7 straps.
proc clear_pins_of_straps {layer_name gap {strap_layer_name ""}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  if {$strap_layer_name eq ""} { set strap_layer_name $layer_name }
  set strap_layer [$tech findLayer $strap_layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set gap [expr {round($gap * $dbu)}]
  set reach [expr {round(1.0 * $dbu)}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
        lappend straps [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}] \
          [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set taken [lmap pin $pins {expr {([lindex $pin 2] + [lindex $pin 4]) / 2}}]

  set moved 0
  foreach pin $pins {
    lassign $pin bterm bpin x0 y0 x1 y1
    set blocked [strap_blocked $straps $x0 $x1 $y0 $y1]
    if {!$blocked} continue
    set centre [expr {($x0 + $x1) / 2}]
    set half [expr {($x1 - $x0) / 2}]
    set found 0
    for {set step 1} {$step < 200 && !$found} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$centre + $sign * $step * $pitch}]
        if {[strap_blocked $straps [expr {$x - $half}] [expr {$x + $half}] $y0 $y1]} continue
        set crowded 0
        foreach other $taken {
          if {abs($other - $x) < $pitch} { set crowded 1; break }
        }
        if {$crowded} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
        $bpin setPlacementStatus $status
        lappend taken $x
        incr moved
        set found 1
        break
      }
    }
    if {!$found} {
      error "no free $layer_name track for pin [$bterm getName]"
    }
  }
  puts "$layer_name pins moved clear of $strap_layer_name straps: $moved of [llength $pins]"
}

proc strap_blocked {straps x0 x1 y0 y1} {
  foreach strap $straps {
    lassign $strap sx0 sx1 sy0 sy1
    if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} { return 1 }
  }
  return 0
}
