# Size of the B0 timing ECO on a routed level, estimated by repairing a scratch copy
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# technology, cells and the level's own macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}

# slow and fast corners
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(CHECK_MACRO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CHECK_SPEF_$corner)
}
puts "eco parasitics: $::env(CHECK_SPEF_SS) (SS), $::env(CHECK_SPEF_FF) (FF)"

# cells and area before the ECO
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Cell area counts standard cells alone, as the hold buffer limit does.
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0.0 }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc is_physical {inst} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]
}
set before [dict create]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  dict set before [$inst getName] [[$inst getMaster] getName]
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + [cell_area $inst]}] }
}
puts [format "eco A0: instances %d, cell area %.1f um2, hold buffer area %.1f um2" \
  [dict size $before] $cell_area $hold_area]

# B0 margins
set data_transition $::env(CHECK_DATA_TRANSITION)
set hold_uncertainty $::env(CHECK_HOLD_UNCERTAINTY)
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $data_transition [current_design]
puts [format "eco B0 before repair: hold %.1f ps (SS) %.1f ps (FF), hold endpoints %d, slew pins %d" \
  [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]

# The level's ECO steps on the extracted wires, without its routes: hold
# repair, drivers to larger sizes, then repeaters (on the routed wires at
# the top, by the layout tool's slew repair in the partition). Nets that
# the repair makes have no wires, so the counts stand for the ECO's size,
# not its exact cells.
source eco/common.tcl
source flow/common/route_repeaters.tcl
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 -allow_setup_violations -max_buffer_percent 100
}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pass {1 2 3 4} {
  puts "eco transition: [stronger_drivers] drivers to a larger size"
}
if {$::env(CHECK_REPEATERS) eq "routes"} {
  puts "eco transition: [repeaters_on_routes] repeaters on routed wires"
} else {
  repair_design -max_utilization 100
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set added 0
set resized 0
set added_hold_area 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  set name [$inst getName]
  set area_after [expr {$area_after + [cell_area $inst]}]
  if {![dict exists $before $name]} {
    incr added
    if {[string match hold* $name]} { set added_hold_area [expr {$added_hold_area + [cell_area $inst]}] }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts [format "eco B0 after repair: hold %.1f ps (SS) %.1f ps (FF), hold endpoints %d, slew pins %d" \
  [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
puts [format "eco estimate: instances %d, added %d, resized %d, cell area %.1f um2, hold buffer area %.1f um2" \
  [dict size $before] $added $resized $area_after [expr {$hold_area + $added_hold_area}]]
