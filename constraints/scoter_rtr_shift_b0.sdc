# scoter_rtr, scan shift mode of the B0 stepping (ps, fF)
# Written by constraints/b0_sdc.py from scoter_rtr_shift.sdc: edit that file and run it again.

# rclk and hclk from the tester
create_clock -name rclk -period 10000 [get_ports rclk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {rclk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {rclk hclk}]

# Shift mode holds scan_en and test_mode high, so every flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
set_max_transition 100 [current_design]
set_max_transition -clock_path 100 [get_clocks {rclk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ports, a fifth of the shift period outside
source /opt/signoff/sdc.tcl
set router_clock [at_mean_arrival rclk]
set bus_clock [at_mean_arrival hclk]

set router_inputs {tile_x tile_y}
set router_outputs {}
foreach side {n e s w core llc} {
  lappend router_inputs ${side}_in_valid ${side}_in_vc ${side}_in_tail ${side}_in_data ${side}_out_credit ${side}_out_credit_vc
  lappend router_outputs ${side}_out_valid ${side}_out_vc ${side}_out_tail ${side}_out_data ${side}_in_credit ${side}_in_credit_vc
}
for {set bit 0} {$bit < 52} {incr bit} {
  lappend router_inputs "scan_in\[$bit\]"
  lappend router_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$router_clock -max 2000 [get_ports $router_inputs]
set_input_delay {*}$router_clock -min 0 [get_ports $router_inputs]
set_output_delay {*}$router_clock -max 2000 [get_ports $router_outputs]
set_output_delay {*}$router_clock -min 0 [get_ports $router_outputs]

set bus_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hrst_n scan_in[52]}]
set bus_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[52]}]
set_input_delay {*}$bus_clock -max 2000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# The raw reset reaches the reset synchronizer and the gates on the link
# outputs, with no register on the way, and is held inactive while the chains
# shift. The bound counts from the pin to the capture outside.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rrst_n]
# The raw reset has no hold relation to rclk.
set_false_path -hold -from [get_ports rrst_n]

# The tester's two clocks are not related, and no chain crosses between them.
# Functional paths between the domains stay bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks hclk]
# Crossings between the unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks hclk]
