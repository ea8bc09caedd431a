# scoter_rtr global placement of the top's own cells, with port buffers and repeaters

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_BUILD)
source [file dirname [info script]]/libraries.tcl
read_db $out/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
foreach settings {FLOW_TOOL_SETTINGS TOP_TOOL_SETTINGS} {
  if {[info exists ::env($settings)]} { source $::env($settings) }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Data nets are repaired to 100 ps (in the libraries' ps), below the 140 ps
# sign-off limit, so that the later stepping's transition limit needs no ECO.
set_max_transition 100 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7
# M6 and M7 carry the top's long straight wires, the lanes over the
# partitions and across the rings, and no pin access, so they keep a smaller
# reserve than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# The top's long wires run upright on M7 over the partitions and across on
# M2 to M6 in the channels and rings. Estimates take M7 and M4 for them, in
# place of the platform's mean over all layers, which placed about a third
# more repeaters.
set_wire_rc -signal -layers {M4 M7}

global_placement -routability_driven -density 0.60

# scan chains of the top's own flops, then the placement again with them
source [file dirname [info script]]/chains.tcl
global_placement -routability_driven -incremental -density 0.60

source [file dirname [info script]]/crossing.tcl
report_crossing "before repeaters"

# Port buffers and repeaters
# Case analysis holds scan_en and test_mode in the functional mode, and
# buffer_ports passes by such inputs while the estimate gives their nets no
# wire, so test_mode reached all six partitions from its pin unbuffered
# (768 ps of slew in run 013). They are freed until their trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Timing repair works on legal places. Legalizing after it once pulled a
# region's cell 422 um back to the knee band, away from its repeaters.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns

write_db $out/place.odb
write_def $out/place.def
