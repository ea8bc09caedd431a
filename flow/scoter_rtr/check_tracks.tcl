# Partition pins on the top's routing tracks, in every orientation

# A pin on a vertical layer must have its x centre on a track, one on a
# horizontal layer its y centre. The partitions use only R0, MY, MX and R180,
# so the pin's place follows from the copy's box and the mirroring.
proc check_partition_tracks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    set off_track 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set grid [$block findTrackGrid $layer]
          if {$grid eq "NULL"} {
            continue
          }
          if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set place [expr {$flip_x ? [$box xMax] - $centre : [$box xMin] + $centre}]
            set tracks [$grid getGridX]
          } else {
            set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set place [expr {$flip_y ? [$box yMax] - $centre : [$box yMin] + $centre}]
            set tracks [$grid getGridY]
          }
          set first [lindex $tracks 0]
          set pitch [expr {[lindex $tracks 1] - $first}]
          incr checked
          if {($place - $first) % $pitch != 0} {
            incr off_track
            if {$off_track <= 3} {
              puts [format "off track: %s/%s on %s at %.3f um (%s)" [$inst getName] [$mterm getName] \
                [$layer getName] [expr {double($place) / $dbu}] $orient]
            }
          }
        }
      }
    }
    if {$off_track} {
      puts "partition [$inst getName] ($orient): $off_track pins off track"
    }
    incr faults $off_track
  }
  puts "track check: $checked partition pins, $faults off track"
  if {$faults} {
    error "partition pins off the top's tracks"
  }
}
