# case, functional mode of the B0 stepping (ps, fF)
# Written by constraints/b0_sdc.py from a0.sdc: edit that file and run it again.

create_clock -name rclk -period 1111 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]
set_input_delay 450 -clock rclk [get_ports xbar_data*]
set_max_transition 100 [current_design]
