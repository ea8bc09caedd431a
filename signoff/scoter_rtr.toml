include = ["signoff/scoter_rtr.limits.toml", "signoff/scoter_rtr.ports.toml"]
design = "design.json"
patience = 4

[vars]
# The partition stands in the gate-level runs as its routed netlist without
# fillers and taps (make port-logic-netlist). Checks of the RTL alone need
# only a netlist with the same ports, and CI, which routes no partition,
# gives the synthesized one.
port_model = "build/scoter_port/final/scoter_port_logic.v"
# A trial layout in a build folder of its own is judged with
# -D top_build=FOLDER and an --out of its own.
top_build = "build/scoter_rtr"

[files]
synth = "build/scoter_rtr/synth/scoter_rtr.v"
def = "$top_build/final/scoter_rtr.def"
gds = "$top_build/final/scoter_rtr.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The partition is timed on views written from its sign-off extraction
# (make port-signoff-views); the top's layout used views of the layout's own.
[[macro]]
name = "scoter_port"
model = ["$port_model"]
lef = "build/scoter_port/views/scoter_port.lef"
gds = "build/scoter_port/final/scoter_port.gds"
lib = { slow = "build/scoter_port/signoff_views/scoter_port_slow.lib", typical = "build/scoter_port/signoff_views/scoter_port_typical.lib", fast = "build/scoter_port/signoff_views/scoter_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/scoter_rtr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scoter_rtr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# Crossings between rclk and hclk, all in the AHB slave, and the raw reset.
# Each request and acknowledge is a level that the other side sees through
# two flops.
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the AHB slave answers every transfer alike, whatever its burst type or protection, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_hclk.count_request", "u_ahb.u_hclk.config_request", "u_ahb.u_rclk.count_ack", "u_ahb.u_rclk.config_ack", "u_ahb.u_rclk.config_stale", "u_ahb.u_rclk.reset"]
reason = "request and acknowledge levels of the AHB slave's two handshakes, the stale flag and the rclk side's reset, each taken by a two-flop scoter_sync (u_count_request_sync, u_config_request_sync, u_count_ack_sync, u_config_ack_sync, u_config_stale_sync, u_rclk_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_reset_sync.first_stage"]
reason = "the raw router reset is released through the top's two-flop u_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_hclk.count_write", "u_ahb.u_hclk.count_tx", "u_ahb.u_hclk.count_port", "u_ahb.u_hclk.count_write_data"]
reason = "counter access fields, held on hclk from count_request until the acknowledge is seen, and taken on rclk only once u_count_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_hclk.send_weight", "u_ahb.u_hclk.send_shift"]
reason = "arbitration weights and shift, held on hclk from config_request until the acknowledge is seen, and taken on rclk only once u_config_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rclk.count_read_data", "u_ahb.u_rclk.count_error"]
reason = "counter read data and error, held on rclk from the acknowledge until the next request, and read on hclk only once u_count_ack_sync shows the acknowledge"

# [power] below is written by flow/scoter_rtr/pdn.tcl (build/scoter_rtr/power_sources.toml):
# three source points on each M9 strap piece under a bump pad.
[power]
sources.VDD = [["M9", 21.000, 11.500], ["M9", 21.000, 17.500], ["M9", 21.000, 23.500], ["M9", 13.000, 11.500], ["M9", 13.000, 17.500], ["M9", 13.000, 23.500], ["M9", 21.000, 81.500], ["M9", 21.000, 87.500], ["M9", 21.000, 93.500], ["M9", 13.000, 81.500], ["M9", 13.000, 87.500], ["M9", 13.000, 93.500], ["M9", 21.000, 151.500], ["M9", 21.000, 157.500], ["M9", 21.000, 163.500], ["M9", 13.000, 151.500], ["M9", 13.000, 157.500], ["M9", 13.000, 163.500], ["M9", 21.000, 221.500], ["M9", 21.000, 227.500], ["M9", 21.000, 233.500], ["M9", 13.000, 221.500], ["M9", 13.000, 227.500], ["M9", 13.000, 233.500], ["M9", 21.000, 291.500], ["M9", 21.000, 297.500], ["M9", 21.000, 303.500], ["M9", 13.000, 291.500], ["M9", 13.000, 297.500], ["M9", 13.000, 303.500], ["M9", 21.000, 361.500], ["M9", 21.000, 367.500], ["M9", 21.000, 373.500], ["M9", 13.000, 361.500], ["M9", 13.000, 367.500], ["M9", 13.000, 373.500], ["M9", 21.000, 431.500], ["M9", 21.000, 437.500], ["M9", 21.000, 443.500], ["M9", 13.000, 431.500], ["M9", 13.000, 437.500], ["M9", 13.000, 443.500], ["M9", 61.000, 46.500], ["M9", 61.000, 52.500], ["M9", 61.000, 58.500], ["M9", 53.000, 46.500], ["M9", 53.000, 52.500], ["M9", 53.000, 58.500], ["M9", 45.000, 46.500], ["M9", 45.000, 52.500], ["M9", 45.000, 58.500], ["M9", 61.000, 116.500], ["M9", 61.000, 122.500], ["M9", 61.000, 128.500], ["M9", 53.000, 116.500], ["M9", 53.000, 122.500], ["M9", 53.000, 128.500], ["M9", 45.000, 116.500], ["M9", 45.000, 122.500], ["M9", 45.000, 128.500], ["M9", 61.000, 186.500], ["M9", 61.000, 192.500], ["M9", 61.000, 198.500], ["M9", 53.000, 186.500], ["M9", 53.000, 192.500], ["M9", 53.000, 198.500], ["M9", 45.000, 186.500], ["M9", 45.000, 192.500], ["M9", 45.000, 198.500], ["M9", 61.000, 256.500], ["M9", 61.000, 262.500], ["M9", 61.000, 268.500], ["M9", 53.000, 256.500], ["M9", 53.000, 262.500], ["M9", 53.000, 268.500], ["M9", 45.000, 256.500], ["M9", 45.000, 262.500], ["M9", 45.000, 268.500], ["M9", 61.000, 326.500], ["M9", 61.000, 332.500], ["M9", 61.000, 338.500], ["M9", 53.000, 326.500], ["M9", 53.000, 332.500], ["M9", 53.000, 338.500], ["M9", 45.000, 326.500], ["M9", 45.000, 332.500], ["M9", 45.000, 338.500], ["M9", 61.000, 396.500], ["M9", 61.000, 402.500], ["M9", 61.000, 408.500], ["M9", 53.000, 396.500], ["M9", 53.000, 402.500], ["M9", 53.000, 408.500], ["M9", 45.000, 396.500], ["M9", 45.000, 402.500], ["M9", 45.000, 408.500], ["M9", 93.000, 11.500], ["M9", 93.000, 17.500], ["M9", 93.000, 23.500], ["M9", 85.000, 11.500], ["M9", 85.000, 17.500], ["M9", 85.000, 23.500], ["M9", 93.000, 81.500], ["M9", 93.000, 87.500], ["M9", 93.000, 93.500], ["M9", 85.000, 81.500], ["M9", 85.000, 87.500], ["M9", 85.000, 93.500], ["M9", 93.000, 151.500], ["M9", 93.000, 157.500], ["M9", 93.000, 163.500], ["M9", 85.000, 151.500], ["M9", 85.000, 157.500], ["M9", 85.000, 163.500], ["M9", 93.000, 221.500], ["M9", 93.000, 227.500], ["M9", 93.000, 233.500], ["M9", 85.000, 221.500], ["M9", 85.000, 227.500], ["M9", 85.000, 233.500], ["M9", 93.000, 291.500], ["M9", 93.000, 297.500], ["M9", 93.000, 303.500], ["M9", 85.000, 291.500], ["M9", 85.000, 297.500], ["M9", 85.000, 303.500], ["M9", 93.000, 361.500], ["M9", 93.000, 367.500], ["M9", 93.000, 373.500], ["M9", 85.000, 361.500], ["M9", 85.000, 367.500], ["M9", 85.000, 373.500], ["M9", 93.000, 431.500], ["M9", 93.000, 437.500], ["M9", 93.000, 443.500], ["M9", 85.000, 431.500], ["M9", 85.000, 437.500], ["M9", 85.000, 443.500], ["M9", 125.000, 46.500], ["M9", 125.000, 52.500], ["M9", 125.000, 58.500], ["M9", 117.000, 46.500], ["M9", 117.000, 52.500], ["M9", 117.000, 58.500], ["M9", 125.000, 116.500], ["M9", 125.000, 122.500], ["M9", 125.000, 128.500], ["M9", 117.000, 116.500], ["M9", 117.000, 122.500], ["M9", 117.000, 128.500], ["M9", 125.000, 186.500], ["M9", 125.000, 192.500], ["M9", 125.000, 198.500], ["M9", 117.000, 186.500], ["M9", 117.000, 192.500], ["M9", 117.000, 198.500], ["M9", 125.000, 256.500], ["M9", 125.000, 262.500], ["M9", 125.000, 268.500], ["M9", 117.000, 256.500], ["M9", 117.000, 262.500], ["M9", 117.000, 268.500], ["M9", 125.000, 326.500], ["M9", 125.000, 332.500], ["M9", 125.000, 338.500], ["M9", 117.000, 326.500], ["M9", 117.000, 332.500], ["M9", 117.000, 338.500], ["M9", 125.000, 396.500], ["M9", 125.000, 402.500], ["M9", 125.000, 408.500], ["M9", 117.000, 396.500], ["M9", 117.000, 402.500], ["M9", 117.000, 408.500], ["M9", 165.000, 11.500], ["M9", 165.000, 17.500], ["M9", 165.000, 23.500], ["M9", 157.000, 11.500], ["M9", 157.000, 17.500], ["M9", 157.000, 23.500], ["M9", 149.000, 11.500], ["M9", 149.000, 17.500], ["M9", 149.000, 23.500], ["M9", 165.000, 81.500], ["M9", 165.000, 87.500], ["M9", 165.000, 93.500], ["M9", 157.000, 81.500], ["M9", 157.000, 87.500], ["M9", 157.000, 93.500], ["M9", 149.000, 81.500], ["M9", 149.000, 87.500], ["M9", 149.000, 93.500], ["M9", 165.000, 151.500], ["M9", 165.000, 157.500], ["M9", 165.000, 163.500], ["M9", 157.000, 151.500], ["M9", 157.000, 157.500], ["M9", 157.000, 163.500], ["M9", 149.000, 151.500], ["M9", 149.000, 157.500], ["M9", 149.000, 163.500], ["M9", 165.000, 221.500], ["M9", 165.000, 227.500], ["M9", 165.000, 233.500], ["M9", 157.000, 221.500], ["M9", 157.000, 227.500], ["M9", 157.000, 233.500], ["M9", 149.000, 221.500], ["M9", 149.000, 227.500], ["M9", 149.000, 233.500], ["M9", 165.000, 291.500], ["M9", 165.000, 297.500], ["M9", 165.000, 303.500], ["M9", 157.000, 291.500], ["M9", 157.000, 297.500], ["M9", 157.000, 303.500], ["M9", 149.000, 291.500], ["M9", 149.000, 297.500], ["M9", 149.000, 303.500], ["M9", 165.000, 361.500], ["M9", 165.000, 367.500], ["M9", 165.000, 373.500], ["M9", 157.000, 361.500], ["M9", 157.000, 367.500], ["M9", 157.000, 373.500], ["M9", 149.000, 361.500], ["M9", 149.000, 367.500], ["M9", 149.000, 373.500], ["M9", 165.000, 431.500], ["M9", 165.000, 437.500], ["M9", 165.000, 443.500], ["M9", 157.000, 431.500], ["M9", 157.000, 437.500], ["M9", 157.000, 443.500], ["M9", 149.000, 431.500], ["M9", 149.000, 437.500], ["M9", 149.000, 443.500], ["M9", 197.000, 46.500], ["M9", 197.000, 52.500], ["M9", 197.000, 58.500], ["M9", 189.000, 46.500], ["M9", 189.000, 52.500], ["M9", 189.000, 58.500], ["M9", 197.000, 116.500], ["M9", 197.000, 122.500], ["M9", 197.000, 128.500], ["M9", 189.000, 116.500], ["M9", 189.000, 122.500], ["M9", 189.000, 128.500], ["M9", 197.000, 186.500], ["M9", 197.000, 192.500], ["M9", 197.000, 198.500], ["M9", 189.000, 186.500], ["M9", 189.000, 192.500], ["M9", 189.000, 198.500], ["M9", 197.000, 256.500], ["M9", 197.000, 262.500], ["M9", 197.000, 268.500], ["M9", 189.000, 256.500], ["M9", 189.000, 262.500], ["M9", 189.000, 268.500], ["M9", 197.000, 326.500], ["M9", 197.000, 332.500], ["M9", 197.000, 338.500], ["M9", 189.000, 326.500], ["M9", 189.000, 332.500], ["M9", 189.000, 338.500], ["M9", 197.000, 396.500], ["M9", 197.000, 402.500], ["M9", 197.000, 408.500], ["M9", 189.000, 396.500], ["M9", 189.000, 402.500], ["M9", 189.000, 408.500], ["M9", 229.000, 11.500], ["M9", 229.000, 17.500], ["M9", 229.000, 23.500], ["M9", 221.000, 11.500], ["M9", 221.000, 17.500], ["M9", 221.000, 23.500], ["M9", 229.000, 81.500], ["M9", 229.000, 87.500], ["M9", 229.000, 93.500], ["M9", 221.000, 81.500], ["M9", 221.000, 87.500], ["M9", 221.000, 93.500], ["M9", 229.000, 151.500], ["M9", 229.000, 157.500], ["M9", 229.000, 163.500], ["M9", 221.000, 151.500], ["M9", 221.000, 157.500], ["M9", 221.000, 163.500], ["M9", 229.000, 221.500], ["M9", 229.000, 227.500], ["M9", 229.000, 233.500], ["M9", 221.000, 221.500], ["M9", 221.000, 227.500], ["M9", 221.000, 233.500], ["M9", 269.000, 46.500], ["M9", 269.000, 52.500], ["M9", 269.000, 58.500], ["M9", 261.000, 46.500], ["M9", 261.000, 52.500], ["M9", 261.000, 58.500], ["M9", 269.000, 116.500], ["M9", 269.000, 122.500], ["M9", 269.000, 128.500], ["M9", 261.000, 116.500], ["M9", 261.000, 122.500], ["M9", 261.000, 128.500], ["M9", 269.000, 186.500], ["M9", 269.000, 192.500], ["M9", 269.000, 198.500], ["M9", 261.000, 186.500], ["M9", 261.000, 192.500], ["M9", 261.000, 198.500], ["M9", 301.000, 11.500], ["M9", 301.000, 17.500], ["M9", 301.000, 23.500], ["M9", 293.000, 11.500], ["M9", 293.000, 17.500], ["M9", 293.000, 23.500], ["M9", 301.000, 81.500], ["M9", 301.000, 87.500], ["M9", 301.000, 93.500], ["M9", 293.000, 81.500], ["M9", 293.000, 87.500], ["M9", 293.000, 93.500], ["M9", 301.000, 151.500], ["M9", 301.000, 157.500], ["M9", 301.000, 163.500], ["M9", 293.000, 151.500], ["M9", 293.000, 157.500], ["M9", 293.000, 163.500], ["M9", 301.000, 221.500], ["M9", 301.000, 227.500], ["M9", 301.000, 233.500], ["M9", 293.000, 221.500], ["M9", 293.000, 227.500], ["M9", 293.000, 233.500], ["M9", 341.000, 46.500], ["M9", 341.000, 52.500], ["M9", 341.000, 58.500], ["M9", 333.000, 46.500], ["M9", 333.000, 52.500], ["M9", 333.000, 58.500], ["M9", 325.000, 46.500], ["M9", 325.000, 52.500], ["M9", 325.000, 58.500], ["M9", 341.000, 116.500], ["M9", 341.000, 122.500], ["M9", 341.000, 128.500], ["M9", 333.000, 116.500], ["M9", 333.000, 122.500], ["M9", 333.000, 128.500], ["M9", 325.000, 116.500], ["M9", 325.000, 122.500], ["M9", 325.000, 128.500], ["M9", 341.000, 186.500], ["M9", 341.000, 192.500], ["M9", 341.000, 198.500], ["M9", 333.000, 186.500], ["M9", 333.000, 192.500], ["M9", 333.000, 198.500], ["M9", 325.000, 186.500], ["M9", 325.000, 192.500], ["M9", 325.000, 198.500], ["M9", 373.000, 11.500], ["M9", 373.000, 17.500], ["M9", 373.000, 23.500], ["M9", 365.000, 11.500], ["M9", 365.000, 17.500], ["M9", 365.000, 23.500], ["M9", 373.000, 81.500], ["M9", 373.000, 87.500], ["M9", 373.000, 93.500], ["M9", 365.000, 81.500], ["M9", 365.000, 87.500], ["M9", 365.000, 93.500], ["M9", 373.000, 151.500], ["M9", 373.000, 157.500], ["M9", 373.000, 163.500], ["M9", 365.000, 151.500], ["M9", 365.000, 157.500], ["M9", 365.000, 163.500], ["M9", 373.000, 221.500], ["M9", 373.000, 227.500], ["M9", 373.000, 233.500], ["M9", 365.000, 221.500], ["M9", 365.000, 227.500], ["M9", 365.000, 233.500], ["M9", 405.000, 46.500], ["M9", 405.000, 52.500], ["M9", 405.000, 58.500], ["M9", 397.000, 46.500], ["M9", 397.000, 52.500], ["M9", 397.000, 58.500], ["M9", 405.000, 116.500], ["M9", 405.000, 122.500], ["M9", 405.000, 128.500], ["M9", 397.000, 116.500], ["M9", 397.000, 122.500], ["M9", 397.000, 128.500], ["M9", 405.000, 186.500], ["M9", 405.000, 192.500], ["M9", 405.000, 198.500], ["M9", 397.000, 186.500], ["M9", 397.000, 192.500], ["M9", 397.000, 198.500]]
sources.VSS = [["M9", 25.000, 46.500], ["M9", 25.000, 52.500], ["M9", 25.000, 58.500], ["M9", 17.000, 46.500], ["M9", 17.000, 52.500], ["M9", 17.000, 58.500], ["M9", 9.000, 46.500], ["M9", 9.000, 52.500], ["M9", 9.000, 58.500], ["M9", 25.000, 116.500], ["M9", 25.000, 122.500], ["M9", 25.000, 128.500], ["M9", 17.000, 116.500], ["M9", 17.000, 122.500], ["M9", 17.000, 128.500], ["M9", 9.000, 116.500], ["M9", 9.000, 122.500], ["M9", 9.000, 128.500], ["M9", 25.000, 186.500], ["M9", 25.000, 192.500], ["M9", 25.000, 198.500], ["M9", 17.000, 186.500], ["M9", 17.000, 192.500], ["M9", 17.000, 198.500], ["M9", 9.000, 186.500], ["M9", 9.000, 192.500], ["M9", 9.000, 198.500], ["M9", 25.000, 256.500], ["M9", 25.000, 262.500], ["M9", 25.000, 268.500], ["M9", 17.000, 256.500], ["M9", 17.000, 262.500], ["M9", 17.000, 268.500], ["M9", 9.000, 256.500], ["M9", 9.000, 262.500], ["M9", 9.000, 268.500], ["M9", 25.000, 326.500], ["M9", 25.000, 332.500], ["M9", 25.000, 338.500], ["M9", 17.000, 326.500], ["M9", 17.000, 332.500], ["M9", 17.000, 338.500], ["M9", 9.000, 326.500], ["M9", 9.000, 332.500], ["M9", 9.000, 338.500], ["M9", 25.000, 396.500], ["M9", 25.000, 402.500], ["M9", 25.000, 408.500], ["M9", 17.000, 396.500], ["M9", 17.000, 402.500], ["M9", 17.000, 408.500], ["M9", 9.000, 396.500], ["M9", 9.000, 402.500], ["M9", 9.000, 408.500], ["M9", 57.000, 11.500], ["M9", 57.000, 17.500], ["M9", 57.000, 23.500], ["M9", 49.000, 11.500], ["M9", 49.000, 17.500], ["M9", 49.000, 23.500], ["M9", 57.000, 81.500], ["M9", 57.000, 87.500], ["M9", 57.000, 93.500], ["M9", 49.000, 81.500], ["M9", 49.000, 87.500], ["M9", 49.000, 93.500], ["M9", 57.000, 151.500], ["M9", 57.000, 157.500], ["M9", 57.000, 163.500], ["M9", 49.000, 151.500], ["M9", 49.000, 157.500], ["M9", 49.000, 163.500], ["M9", 57.000, 221.500], ["M9", 57.000, 227.500], ["M9", 57.000, 233.500], ["M9", 49.000, 221.500], ["M9", 49.000, 227.500], ["M9", 49.000, 233.500], ["M9", 57.000, 291.500], ["M9", 57.000, 297.500], ["M9", 57.000, 303.500], ["M9", 49.000, 291.500], ["M9", 49.000, 297.500], ["M9", 49.000, 303.500], ["M9", 57.000, 361.500], ["M9", 57.000, 367.500], ["M9", 57.000, 373.500], ["M9", 49.000, 361.500], ["M9", 49.000, 367.500], ["M9", 49.000, 373.500], ["M9", 57.000, 431.500], ["M9", 57.000, 437.500], ["M9", 57.000, 443.500], ["M9", 49.000, 431.500], ["M9", 49.000, 437.500], ["M9", 49.000, 443.500], ["M9", 89.000, 46.500], ["M9", 89.000, 52.500], ["M9", 89.000, 58.500], ["M9", 81.000, 46.500], ["M9", 81.000, 52.500], ["M9", 81.000, 58.500], ["M9", 89.000, 116.500], ["M9", 89.000, 122.500], ["M9", 89.000, 128.500], ["M9", 81.000, 116.500], ["M9", 81.000, 122.500], ["M9", 81.000, 128.500], ["M9", 89.000, 186.500], ["M9", 89.000, 192.500], ["M9", 89.000, 198.500], ["M9", 81.000, 186.500], ["M9", 81.000, 192.500], ["M9", 81.000, 198.500], ["M9", 89.000, 256.500], ["M9", 89.000, 262.500], ["M9", 89.000, 268.500], ["M9", 81.000, 256.500], ["M9", 81.000, 262.500], ["M9", 81.000, 268.500], ["M9", 89.000, 326.500], ["M9", 89.000, 332.500], ["M9", 89.000, 338.500], ["M9", 81.000, 326.500], ["M9", 81.000, 332.500], ["M9", 81.000, 338.500], ["M9", 89.000, 396.500], ["M9", 89.000, 402.500], ["M9", 89.000, 408.500], ["M9", 81.000, 396.500], ["M9", 81.000, 402.500], ["M9", 81.000, 408.500], ["M9", 129.000, 11.500], ["M9", 129.000, 17.500], ["M9", 129.000, 23.500], ["M9", 121.000, 11.500], ["M9", 121.000, 17.500], ["M9", 121.000, 23.500], ["M9", 129.000, 81.500], ["M9", 129.000, 87.500], ["M9", 129.000, 93.500], ["M9", 121.000, 81.500], ["M9", 121.000, 87.500], ["M9", 121.000, 93.500], ["M9", 129.000, 151.500], ["M9", 129.000, 157.500], ["M9", 129.000, 163.500], ["M9", 121.000, 151.500], ["M9", 121.000, 157.500], ["M9", 121.000, 163.500], ["M9", 129.000, 221.500], ["M9", 129.000, 227.500], ["M9", 129.000, 233.500], ["M9", 121.000, 221.500], ["M9", 121.000, 227.500], ["M9", 121.000, 233.500], ["M9", 129.000, 291.500], ["M9", 129.000, 297.500], ["M9", 129.000, 303.500], ["M9", 121.000, 291.500], ["M9", 121.000, 297.500], ["M9", 121.000, 303.500], ["M9", 129.000, 361.500], ["M9", 129.000, 367.500], ["M9", 129.000, 373.500], ["M9", 121.000, 361.500], ["M9", 121.000, 367.500], ["M9", 121.000, 373.500], ["M9", 129.000, 431.500], ["M9", 129.000, 437.500], ["M9", 129.000, 443.500], ["M9", 121.000, 431.500], ["M9", 121.000, 437.500], ["M9", 121.000, 443.500], ["M9", 161.000, 46.500], ["M9", 161.000, 52.500], ["M9", 161.000, 58.500], ["M9", 153.000, 46.500], ["M9", 153.000, 52.500], ["M9", 153.000, 58.500], ["M9", 161.000, 116.500], ["M9", 161.000, 122.500], ["M9", 161.000, 128.500], ["M9", 153.000, 116.500], ["M9", 153.000, 122.500], ["M9", 153.000, 128.500], ["M9", 161.000, 186.500], ["M9", 161.000, 192.500], ["M9", 161.000, 198.500], ["M9", 153.000, 186.500], ["M9", 153.000, 192.500], ["M9", 153.000, 198.500], ["M9", 161.000, 256.500], ["M9", 161.000, 262.500], ["M9", 161.000, 268.500], ["M9", 153.000, 256.500], ["M9", 153.000, 262.500], ["M9", 153.000, 268.500], ["M9", 161.000, 326.500], ["M9", 161.000, 332.500], ["M9", 161.000, 338.500], ["M9", 153.000, 326.500], ["M9", 153.000, 332.500], ["M9", 153.000, 338.500], ["M9", 161.000, 396.500], ["M9", 161.000, 402.500], ["M9", 161.000, 408.500], ["M9", 153.000, 396.500], ["M9", 153.000, 402.500], ["M9", 153.000, 408.500], ["M9", 201.000, 11.500], ["M9", 201.000, 17.500], ["M9", 201.000, 23.500], ["M9", 193.000, 11.500], ["M9", 193.000, 17.500], ["M9", 193.000, 23.500], ["M9", 185.000, 11.500], ["M9", 185.000, 17.500], ["M9", 185.000, 23.500], ["M9", 201.000, 81.500], ["M9", 201.000, 87.500], ["M9", 201.000, 93.500], ["M9", 193.000, 81.500], ["M9", 193.000, 87.500], ["M9", 193.000, 93.500], ["M9", 185.000, 81.500], ["M9", 185.000, 87.500], ["M9", 185.000, 93.500], ["M9", 201.000, 151.500], ["M9", 201.000, 157.500], ["M9", 201.000, 163.500], ["M9", 193.000, 151.500], ["M9", 193.000, 157.500], ["M9", 193.000, 163.500], ["M9", 185.000, 151.500], ["M9", 185.000, 157.500], ["M9", 185.000, 163.500], ["M9", 201.000, 221.500], ["M9", 201.000, 227.500], ["M9", 201.000, 233.500], ["M9", 193.000, 221.500], ["M9", 193.000, 227.500], ["M9", 193.000, 233.500], ["M9", 185.000, 221.500], ["M9", 185.000, 227.500], ["M9", 185.000, 233.500], ["M9", 201.000, 291.500], ["M9", 201.000, 297.500], ["M9", 201.000, 303.500], ["M9", 193.000, 291.500], ["M9", 193.000, 297.500], ["M9", 193.000, 303.500], ["M9", 185.000, 291.500], ["M9", 185.000, 297.500], ["M9", 185.000, 303.500], ["M9", 201.000, 361.500], ["M9", 201.000, 367.500], ["M9", 201.000, 373.500], ["M9", 193.000, 361.500], ["M9", 193.000, 367.500], ["M9", 193.000, 373.500], ["M9", 185.000, 361.500], ["M9", 185.000, 367.500], ["M9", 185.000, 373.500], ["M9", 201.000, 431.500], ["M9", 201.000, 437.500], ["M9", 201.000, 443.500], ["M9", 193.000, 431.500], ["M9", 193.000, 437.500], ["M9", 193.000, 443.500], ["M9", 185.000, 431.500], ["M9", 185.000, 437.500], ["M9", 185.000, 443.500], ["M9", 233.000, 46.500], ["M9", 233.000, 52.500], ["M9", 233.000, 58.500], ["M9", 225.000, 46.500], ["M9", 225.000, 52.500], ["M9", 225.000, 58.500], ["M9", 233.000, 116.500], ["M9", 233.000, 122.500], ["M9", 233.000, 128.500], ["M9", 225.000, 116.500], ["M9", 225.000, 122.500], ["M9", 225.000, 128.500], ["M9", 233.000, 186.500], ["M9", 233.000, 192.500], ["M9", 233.000, 198.500], ["M9", 225.000, 186.500], ["M9", 225.000, 192.500], ["M9", 225.000, 198.500], ["M9", 265.000, 11.500], ["M9", 265.000, 17.500], ["M9", 265.000, 23.500], ["M9", 257.000, 11.500], ["M9", 257.000, 17.500], ["M9", 257.000, 23.500], ["M9", 265.000, 81.500], ["M9", 265.000, 87.500], ["M9", 265.000, 93.500], ["M9", 257.000, 81.500], ["M9", 257.000, 87.500], ["M9", 257.000, 93.500], ["M9", 265.000, 151.500], ["M9", 265.000, 157.500], ["M9", 265.000, 163.500], ["M9", 257.000, 151.500], ["M9", 257.000, 157.500], ["M9", 257.000, 163.500], ["M9", 265.000, 221.500], ["M9", 265.000, 227.500], ["M9", 265.000, 233.500], ["M9", 257.000, 221.500], ["M9", 257.000, 227.500], ["M9", 257.000, 233.500], ["M9", 305.000, 46.500], ["M9", 305.000, 52.500], ["M9", 305.000, 58.500], ["M9", 297.000, 46.500], ["M9", 297.000, 52.500], ["M9", 297.000, 58.500], ["M9", 289.000, 46.500], ["M9", 289.000, 52.500], ["M9", 289.000, 58.500], ["M9", 305.000, 116.500], ["M9", 305.000, 122.500], ["M9", 305.000, 128.500], ["M9", 297.000, 116.500], ["M9", 297.000, 122.500], ["M9", 297.000, 128.500], ["M9", 289.000, 116.500], ["M9", 289.000, 122.500], ["M9", 289.000, 128.500], ["M9", 305.000, 186.500], ["M9", 305.000, 192.500], ["M9", 305.000, 198.500], ["M9", 297.000, 186.500], ["M9", 297.000, 192.500], ["M9", 297.000, 198.500], ["M9", 289.000, 186.500], ["M9", 289.000, 192.500], ["M9", 289.000, 198.500], ["M9", 337.000, 11.500], ["M9", 337.000, 17.500], ["M9", 337.000, 23.500], ["M9", 329.000, 11.500], ["M9", 329.000, 17.500], ["M9", 329.000, 23.500], ["M9", 337.000, 81.500], ["M9", 337.000, 87.500], ["M9", 337.000, 93.500], ["M9", 329.000, 81.500], ["M9", 329.000, 87.500], ["M9", 329.000, 93.500], ["M9", 337.000, 151.500], ["M9", 337.000, 157.500], ["M9", 337.000, 163.500], ["M9", 329.000, 151.500], ["M9", 329.000, 157.500], ["M9", 329.000, 163.500], ["M9", 337.000, 221.500], ["M9", 337.000, 227.500], ["M9", 337.000, 233.500], ["M9", 329.000, 221.500], ["M9", 329.000, 227.500], ["M9", 329.000, 233.500], ["M9", 369.000, 46.500], ["M9", 369.000, 52.500], ["M9", 369.000, 58.500], ["M9", 361.000, 46.500], ["M9", 361.000, 52.500], ["M9", 361.000, 58.500], ["M9", 369.000, 116.500], ["M9", 369.000, 122.500], ["M9", 369.000, 128.500], ["M9", 361.000, 116.500], ["M9", 361.000, 122.500], ["M9", 361.000, 128.500], ["M9", 369.000, 186.500], ["M9", 369.000, 192.500], ["M9", 369.000, 198.500], ["M9", 361.000, 186.500], ["M9", 361.000, 192.500], ["M9", 361.000, 198.500], ["M9", 409.000, 11.500], ["M9", 409.000, 17.500], ["M9", 409.000, 23.500], ["M9", 401.000, 11.500], ["M9", 401.000, 17.500], ["M9", 401.000, 23.500], ["M9", 409.000, 81.500], ["M9", 409.000, 87.500], ["M9", 409.000, 93.500], ["M9", 401.000, 81.500], ["M9", 401.000, 87.500], ["M9", 401.000, 93.500], ["M9", 409.000, 151.500], ["M9", 409.000, 157.500], ["M9", 409.000, 163.500], ["M9", 401.000, 151.500], ["M9", 401.000, 157.500], ["M9", 401.000, 163.500], ["M9", 409.000, 221.500], ["M9", 409.000, 227.500], ["M9", 409.000, 233.500], ["M9", 401.000, 221.500], ["M9", 401.000, 227.500], ["M9", 401.000, 233.500]]
