# scoter_port, scan shift mode of the B0 stepping (ps, fF)
# Written by constraints/b0_sdc.py from scoter_port_shift.sdc: edit that file and run it again.

# rclk from the tester
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 75 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

# Shift mode holds scan_en and test_mode high, so every flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
set_max_transition 100 [current_design]
set_max_transition -clock_path 100 [get_clocks rclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ports, a fifth of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rclk]
set timed_inputs [get_ports {link_in_valid link_in_vc link_in_tail link_in_data link_out_credit link_out_credit_vc
    xbar_valid xbar_vc xbar_tail xbar_data xbar_select xbar_select_valid grant_count
    cfg_weight cfg_shift reset_in tile_x tile_y scan_in}]
set_input_delay {*}$outside -max 2000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The raw reset only gates link_out_valid and link_in_credit and is held
# inactive while the chains shift. The bound counts from the pin to the
# capture outside.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rrst_n]
# The raw reset has no hold relation to rclk.
set_false_path -hold -from [get_ports rrst_n]
