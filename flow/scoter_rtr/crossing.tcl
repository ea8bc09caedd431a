# Count of signal nets with pins on both sides of the channel between the
# left column (S, W, knee band, LLC, N) and the right one (E, Core)

proc report_crossing {label} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cut [expr {([[[$block findInst u_port_s] getBBox] xMax] + [[[$block findInst u_port_e] getBBox] xMin]) / 2}]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set west 0
    set east 0
    foreach box $boxes {
      if {[$box xMax] < $cut} {
        set west 1
      } elseif {[$box xMin] > $cut} {
        set east 1
      }
    }
    incr crossing [expr {$west && $east}]
  }
  puts [format "crossing nets %s at x = %.1f um: %d" $label [expr {$cut / double($dbu)}] $crossing]
}
