# scoter_port, functional mode (ps, fF)

# rclk
create_clock -name rclk -period 1111 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 5 [get_clocks rclk]

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
set_max_transition 140 [current_design]
set_max_transition -clock_path 100 [get_clocks rclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers. The
# figures are derived in the constraints document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rclk]

# link from and to the neighbour
set link_inputs [get_ports {link_in_valid link_in_vc link_in_tail link_in_data link_out_credit link_out_credit_vc}]
set link_outputs [get_ports {link_out_valid link_out_vc link_out_tail link_out_data link_in_credit link_in_credit_vc}]
set_input_delay {*}$outside -max 720 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 720 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# lanes to the other partitions
set lane_outputs [get_ports {lane_valid lane_vc lane_tail lane_data}]
set_output_delay {*}$outside -max 880 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# lanes from the other partitions
set crossbar_inputs [get_ports {xbar_valid xbar_vc xbar_tail xbar_data}]
set_input_delay {*}$outside -max 600 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# allocator
set allocator_inputs [get_ports {xbar_select xbar_select_valid grant_count}]
set_input_delay {*}$outside -max 300 $allocator_inputs
set_input_delay {*}$outside -min 0 $allocator_inputs
set request_outputs [get_ports {req_count req_tail req_route req_key req_next_count req_next_tail req_next_route win_add credit_return}]
set_output_delay {*}$outside -max 830 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# configuration, counters, reset and mesh position
set top_inputs [get_ports {cfg_weight cfg_shift reset_in tile_x tile_y}]
set_input_delay {*}$outside -max 300 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set counter_outputs [get_ports {rx_flits tx_flits}]
set_output_delay {*}$outside -max 830 $counter_outputs
set_output_delay {*}$outside -min 0 $counter_outputs

# scan
set_input_delay {*}$outside -max 300 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 830 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# The raw reset only gates link_out_valid and link_in_credit, with no
# register on the way, and its release is synchronized at the top. The bound
# counts from the router's pin to the neighbour's capture, so it takes in the
# link output budget, and the input delay is the top's tree from its pin to
# the farthest partition (261 ps to E in run 025). That leaves the gate
# 141 ps.
set_input_delay -clock rclk -max 250 [get_ports rrst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rrst_n]
# The raw reset has no hold relation to rclk.
set_false_path -hold -from [get_ports rrst_n]
