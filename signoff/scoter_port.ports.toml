# Port budgets of the partition, derived from the top's floorplan in the
# constraints document (Partition ports).

# The clock and the raw reset have no budget, only a driver.
[[timing.port]]
name = ["rclk", "rrst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["xbar_valid*", "xbar_vc*", "xbar_tail*", "xbar_data*"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.880]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["xbar_select*", "grant_count*", "cfg_*", "reset_in", "tile_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["req_*", "win_add*", "credit_return*", "rx_flits*", "tx_flits*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.830]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 10 ns: a fifth of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
