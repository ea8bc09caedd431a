# SLVT back to LVT
#
# The repair on extracted wires spends SLVT cells freely. SLVT cells with
# setup slack over KEEP (ps) go back to their LVT twins, most slack first,
# until SHARE of the logic cells is met. The twins have the same footprint
# and pins, so the wiring stays as routed.
proc slvt_recovery {share keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # SLVT cells off the clock trees, with the setup slack at their outputs
  set cells 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $name]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property [lindex $pin 0] slack_max]
    if {$slack eq "" || $slack eq "INF"} { set slack 1e6 }
    lappend candidates [list $inst $slack]
  }
  set slvt [llength $candidates]
  set target [expr {int($share * $cells)}]
  set all_slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && ![regexp {^(FILLER|TAPCELL|DECAP)} $name]} { incr all_slvt }
  }
  puts [format "SLVT before: %d of %d logic cells, %.1f%%, %d of them off the clock trees; target %d" \
    $all_slvt $cells [expr {100.0 * $all_slvt / $cells}] $slvt $target]
  set count $all_slvt

  # Each swap is kept only while the slack at the cell's output, which
  # covers every path through it, stays above the margin.
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {$count <= $target} break
    lassign $entry inst slack
    if {$slack < $keep} break
    set fast [$inst getMaster]
    set twin [$db findMaster [regsub {_SL$} [$fast getName] _L]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set after [get_property [lindex $pin 0] slack_max]
    if {$after ne "" && $after ne "INF" && $after < $keep} {
      $inst swapMaster $fast
      continue
    }
    incr swapped
    incr count -1
  }
  puts [format "SLVT after: %d swapped to LVT, %d of %d cells, %.1f%%" $swapped $count $cells \
    [expr {100.0 * $count / $cells}]]
}
