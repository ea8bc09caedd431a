# Budgets of the router's ports that the specification leaves to the
# project: clocks and resets, mesh position, scan, and every port in shift
# mode. The link and AHB budgets are the specification's.

# Clocks and the raw router reset have no budget, only a driver.
[[timing.port]]
name = ["rclk", "hclk", "rrst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The fabric releases hrst_n on hclk, like the AHB inputs.
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Mesh position straps, static in use and tied at the tile's edge, so
# 100 ps stands for their wire.
[[timing.port]]
name = ["tile_x*", "tile_y*"]
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan pins in functional mode, held by case analysis on scan_en.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 10 ns: a fifth of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
