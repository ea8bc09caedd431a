# scoter_rtr, functional mode (ps, fF)

# rclk
create_clock -name rclk -period 1111 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 5 [get_clocks rclk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
set_max_transition 140 [current_design]
set_max_transition -clock_path 100 [get_clocks {rclk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set router_clock [at_mean_arrival rclk]
set bus_clock [at_mean_arrival hclk]

# mesh links
foreach side {n e s w} {
  set inputs [get_ports [list ${side}_in_valid ${side}_in_vc ${side}_in_tail ${side}_in_data ${side}_out_credit ${side}_out_credit_vc]]
  set outputs [get_ports [list ${side}_out_valid ${side}_out_vc ${side}_out_tail ${side}_out_data ${side}_in_credit ${side}_in_credit_vc]]
  set_input_delay {*}$router_clock -max 610 $inputs
  set_input_delay {*}$router_clock -min 0 $inputs
  set_output_delay {*}$router_clock -max 610 $outputs
  set_output_delay {*}$router_clock -min 0 $outputs
}

# core and LLC links
foreach side {core llc} {
  set inputs [get_ports [list ${side}_in_valid ${side}_in_vc ${side}_in_tail ${side}_in_data ${side}_out_credit ${side}_out_credit_vc]]
  set outputs [get_ports [list ${side}_out_valid ${side}_out_vc ${side}_out_tail ${side}_out_data ${side}_in_credit ${side}_in_credit_vc]]
  set_input_delay {*}$router_clock -max 450 $inputs
  set_input_delay {*}$router_clock -min 0 $inputs
  set_output_delay {*}$router_clock -max 450 $outputs
  set_output_delay {*}$router_clock -min 0 $outputs
}

# mesh position, static straps of the tile
# The straps are tied at the tile's edge, so 100 ps stands for their wire.
# The partition's 300 ps for these inputs must also hold the top's tree of
# them to all six partitions, about 180 ps for 350 um (run 026).
set_input_delay {*}$router_clock -max 100 [get_ports {tile_x tile_y}]
set_input_delay {*}$router_clock -min 0 [get_ports {tile_x tile_y}]

# AHB-Lite, with hrst_n released on hclk by the fabric
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hrst_n}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_clock -max 1000 $ahb_inputs
set_input_delay {*}$bus_clock -min 0 $ahb_inputs
set_output_delay {*}$bus_clock -max 1000 $ahb_outputs
set_output_delay {*}$bus_clock -min 0 $ahb_outputs

# scan, bits 0 to 51 on rclk chains and bit 52 on the hclk chain
set router_scan_in {}
set router_scan_out {}
for {set bit 0} {$bit < 52} {incr bit} {
  lappend router_scan_in "scan_in\[$bit\]"
  lappend router_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$router_clock -max 300 [get_ports $router_scan_in]
set_input_delay {*}$router_clock -min 0 [get_ports $router_scan_in]
set_output_delay {*}$router_clock -max 300 [get_ports $router_scan_out]
set_output_delay {*}$router_clock -min 0 [get_ports $router_scan_out]
set_input_delay {*}$bus_clock -max 300 [get_ports {scan_in[52]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[52]}]
set_output_delay {*}$bus_clock -max 300 [get_ports {scan_out[52]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[52]}]

# The raw reset reaches the reset synchronizer and the gates on the link
# outputs, with no register on the way. The bound counts from the pin to the
# neighbour's capture, so it takes in the 610 ps link output budget.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rrst_n]
# The raw reset has no hold relation to rclk.
set_false_path -hold -from [get_ports rrst_n]

# rclk and hclk are asynchronous, and every crossing goes through a
# scoter_sync handshake whose data is held until the request is seen. Each
# crossing is bounded to one rclk period so that the held data has settled
# before the synchronized request arrives at either side.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks hclk]
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks hclk]
