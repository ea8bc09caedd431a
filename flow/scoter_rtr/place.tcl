# scoter_rtr global placement of the top's own cells, with port buffers and repeaters

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_BUILD)
source [file dirname [info script]]/libraries.tcl
read_db $out/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Data nets are repaired to 100 ps (in the libraries' ps), below the 140 ps
# sign-off limit, so that the later stepping's transition limit needs no ECO.
set_max_transition 100 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -routability_driven -density 0.60

source [file dirname [info script]]/crossing.tcl
report_crossing "before repeaters"

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
check_placement -verbose

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns

write_db $out/place.odb
write_def $out/place.def
