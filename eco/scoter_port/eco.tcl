# scoter_port B0: hold, transition and setup repair on the A0 routed database
source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/eco/common.tcl

set final $::env(FLOW_FINAL)
file mkdir $final $build/reports
set eco_bottom_layer M2
set eco_top_layer M6

# sign-off's extraction of A0
foreach scene $corners {
  read_spef -corner $scene $::env(ECO_PARASITICS)/$scene.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read. They are read again so that it
# is measured on the extracted wires, as sign-off does.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco A0

# The clock tree is frozen.
set clock_nets [clock_nets]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [clock_cells $clock_nets]

# The global route starts from the A0 route, whose wires are all in place,
# so it keeps back no tracks of its own.
set_global_routing_layer_adjustment $eco_bottom_layer-$eco_top_layer 0
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# hold
# Ends are padded to 5 ps, which leaves room for flat timing across the
# levels. The repair runs only where an end misses that, because it also
# pads ends that meet it narrowly.
set hold_margin 5
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
report_eco hold
report_changes $snapshot

# transition
# Drivers get a faster flavour first and a larger size second, which
# keeps their wires. Buffers are left to the repair on the routed wires,
# because the nets still over the limit go round the banks, and a buffer
# placed from their span alone got four to five times that span in wire.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pass {1 2} {
  puts "eco transition: [faster_drivers] drivers to a faster flavour"
}
foreach pass {1 2 3 4} {
  puts "eco transition: [stronger_drivers] drivers to a larger size"
}
# An input buffer over the limit that its port drives has nothing to grow.
# In run 023 seven such pins stood at up to 137 ps, on port wires of 143 um
# between a pin and a buffer 13 um apart, so the buffer moves to its pin.
puts "eco transition: [buffers_to_ports] input buffers moved to their pins"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_eco transition
report_changes $snapshot

# setup recovery
# Sizes and flavours alone, which the frozen netlist allows
repair_timing -setup -sequence {vt_swap size}
report_eco setup
report_changes $snapshot

# route
place_changed_cells $snapshot
set nets [changed_nets $snapshot]
puts "eco route: [llength $nets] nets"
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# repair on extracted wires, where the layout tool has a step for it
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  source $::env(FLOW_ECO_REPAIR)
}
report_changes $snapshot

# Last rounds on the whole extraction (eco/common.tcl), since the repair
# above judges its own quick one: in run 023 it left a repeater's input at
# 182.7 ps at sign-off, on a wire of 143 um between cells 38 um apart.
# Repeaters come in the first round only; once routed, one of them took
# setup to -38.5 ps, which sizes on the real wires mend in the others.
extract_whole $build/reports/eco_last_before.spef $corners
report_eco "whole extraction"
foreach round {1 2 3} {
  eco_round $round [expr {$round == 1}] 0 $eco_bottom_layer $eco_top_layer $build/reports/eco_last {} $corners
}
report_changes $snapshot

# fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [clock_cells $clock_nets]

# B0 database, DEF, netlist and constraints, written before extraction,
# which drops the router's patches
write_db $final/scoter_port.odb
write_def $final/scoter_port.def
write_verilog $final/scoter_port.v
write_sdc $final/scoter_port.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/scoter_port.spef
foreach scene $corners {
  read_spef -corner $scene $final/scoter_port.spef
}

# report
report_eco B0
report_design_area
report_tns
report_tns -min
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/eco_hold.rpt
