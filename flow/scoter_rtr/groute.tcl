# scoter_rtr first global route: overflow and the crossing between the columns

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_BUILD)
source [file dirname [info script]]/libraries.tcl
read_db $out/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}

set_routing_layers -signal M2-M7 -clock M4-M7
# M6 and M7 carry the top's long straight wires, the lanes over the
# partitions and across the rings, and no pin access, so they keep a smaller
# reserve than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

global_route -congestion_report_file $out/groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance

source [file dirname [info script]]/crossing.tcl
report_crossing "after repeaters"

write_guides $out/groute.guide
write_db $out/groute.odb
write_def $out/groute.def
