# case, functional mode (ps, fF)

create_clock -name rclk -period 1111 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 5 [get_clocks rclk]
set_input_delay 600 -clock rclk [get_ports xbar_data*]
