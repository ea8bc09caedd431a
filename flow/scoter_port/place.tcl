# scoter_port placement
source $::env(FLOW_ROOT)/flow/common/setup.tcl

# first global placement
global_placement -timing_driven -density 0.60
save_stage 3_1_global

# scan chains
source $::env(FLOW_ROOT)/flow/scoter_port/chains.tcl
global_placement -timing_driven -incremental -density 0.60
save_stage 3_2_chains

# Data nets are repaired to 100 ps although the limit is 140 ps, so that
# the tighter transition of the later stepping needs no new repeaters.
# scan_en is buffered with them, although case analysis holds it.
estimate_parasitics -placement
set_max_transition 100 [current_design]
repair_design -case_ports
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.rpt
save_stage 3_place
