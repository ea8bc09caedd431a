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
sources.VDD = [["M9", 21.000, 11.500], ["M9", 21.000, 17.500], ["M9", 21.000, 23.500], ["M9", 13.000, 11.500], ["M9", 13.000, 17.500], ["M9", 13.000, 23.500], ["M9", 21.000, 78.683], ["M9", 21.000, 84.683], ["M9", 21.000, 90.683], ["M9", 13.000, 78.683], ["M9", 13.000, 84.683], ["M9", 13.000, 90.683], ["M9", 21.000, 145.866], ["M9", 21.000, 151.866], ["M9", 21.000, 157.866], ["M9", 13.000, 145.866], ["M9", 13.000, 151.866], ["M9", 13.000, 157.866], ["M9", 21.000, 213.049], ["M9", 21.000, 219.049], ["M9", 21.000, 225.049], ["M9", 13.000, 213.049], ["M9", 13.000, 219.049], ["M9", 13.000, 225.049], ["M9", 21.000, 280.232], ["M9", 21.000, 286.232], ["M9", 21.000, 292.232], ["M9", 13.000, 280.232], ["M9", 13.000, 286.232], ["M9", 13.000, 292.232], ["M9", 21.000, 347.415], ["M9", 21.000, 353.415], ["M9", 21.000, 359.415], ["M9", 13.000, 347.415], ["M9", 13.000, 353.415], ["M9", 13.000, 359.415], ["M9", 21.000, 414.598], ["M9", 21.000, 420.598], ["M9", 21.000, 426.598], ["M9", 13.000, 414.598], ["M9", 13.000, 420.598], ["M9", 13.000, 426.598], ["M9", 53.000, 45.092], ["M9", 53.000, 51.092], ["M9", 53.000, 57.092], ["M9", 45.000, 45.092], ["M9", 45.000, 51.092], ["M9", 45.000, 57.092], ["M9", 53.000, 112.275], ["M9", 53.000, 118.275], ["M9", 53.000, 124.275], ["M9", 45.000, 112.275], ["M9", 45.000, 118.275], ["M9", 45.000, 124.275], ["M9", 53.000, 179.458], ["M9", 53.000, 185.458], ["M9", 53.000, 191.458], ["M9", 45.000, 179.458], ["M9", 45.000, 185.458], ["M9", 45.000, 191.458], ["M9", 53.000, 246.641], ["M9", 53.000, 252.641], ["M9", 53.000, 258.641], ["M9", 45.000, 246.641], ["M9", 45.000, 252.641], ["M9", 45.000, 258.641], ["M9", 53.000, 313.824], ["M9", 53.000, 319.824], ["M9", 53.000, 325.824], ["M9", 45.000, 313.824], ["M9", 45.000, 319.824], ["M9", 45.000, 325.824], ["M9", 53.000, 381.007], ["M9", 53.000, 387.007], ["M9", 53.000, 393.007], ["M9", 45.000, 381.007], ["M9", 45.000, 387.007], ["M9", 45.000, 393.007], ["M9", 53.000, 448.190], ["M9", 53.000, 454.190], ["M9", 53.000, 460.190], ["M9", 45.000, 448.190], ["M9", 45.000, 454.190], ["M9", 45.000, 460.190], ["M9", 93.000, 11.500], ["M9", 93.000, 17.500], ["M9", 93.000, 23.500], ["M9", 85.000, 11.500], ["M9", 85.000, 17.500], ["M9", 85.000, 23.500], ["M9", 77.000, 11.500], ["M9", 77.000, 17.500], ["M9", 77.000, 23.500], ["M9", 93.000, 78.683], ["M9", 93.000, 84.683], ["M9", 93.000, 90.683], ["M9", 85.000, 78.683], ["M9", 85.000, 84.683], ["M9", 85.000, 90.683], ["M9", 77.000, 78.683], ["M9", 77.000, 84.683], ["M9", 77.000, 90.683], ["M9", 93.000, 145.866], ["M9", 93.000, 151.866], ["M9", 93.000, 157.866], ["M9", 85.000, 145.866], ["M9", 85.000, 151.866], ["M9", 85.000, 157.866], ["M9", 77.000, 145.866], ["M9", 77.000, 151.866], ["M9", 77.000, 157.866], ["M9", 93.000, 213.049], ["M9", 93.000, 219.049], ["M9", 93.000, 225.049], ["M9", 85.000, 213.049], ["M9", 85.000, 219.049], ["M9", 85.000, 225.049], ["M9", 77.000, 213.049], ["M9", 77.000, 219.049], ["M9", 77.000, 225.049], ["M9", 93.000, 280.232], ["M9", 93.000, 286.232], ["M9", 93.000, 292.232], ["M9", 85.000, 280.232], ["M9", 85.000, 286.232], ["M9", 85.000, 292.232], ["M9", 77.000, 280.232], ["M9", 77.000, 286.232], ["M9", 77.000, 292.232], ["M9", 93.000, 347.415], ["M9", 93.000, 353.415], ["M9", 93.000, 359.415], ["M9", 85.000, 347.415], ["M9", 85.000, 353.415], ["M9", 85.000, 359.415], ["M9", 77.000, 347.415], ["M9", 77.000, 353.415], ["M9", 77.000, 359.415], ["M9", 93.000, 414.598], ["M9", 93.000, 420.598], ["M9", 93.000, 426.598], ["M9", 85.000, 414.598], ["M9", 85.000, 420.598], ["M9", 85.000, 426.598], ["M9", 77.000, 414.598], ["M9", 77.000, 420.598], ["M9", 77.000, 426.598], ["M9", 125.000, 45.092], ["M9", 125.000, 51.092], ["M9", 125.000, 57.092], ["M9", 117.000, 45.092], ["M9", 117.000, 51.092], ["M9", 117.000, 57.092], ["M9", 125.000, 112.275], ["M9", 125.000, 118.275], ["M9", 125.000, 124.275], ["M9", 117.000, 112.275], ["M9", 117.000, 118.275], ["M9", 117.000, 124.275], ["M9", 125.000, 179.458], ["M9", 125.000, 185.458], ["M9", 125.000, 191.458], ["M9", 117.000, 179.458], ["M9", 117.000, 185.458], ["M9", 117.000, 191.458], ["M9", 125.000, 246.641], ["M9", 125.000, 252.641], ["M9", 125.000, 258.641], ["M9", 117.000, 246.641], ["M9", 117.000, 252.641], ["M9", 117.000, 258.641], ["M9", 125.000, 313.824], ["M9", 125.000, 319.824], ["M9", 125.000, 325.824], ["M9", 117.000, 313.824], ["M9", 117.000, 319.824], ["M9", 117.000, 325.824], ["M9", 125.000, 381.007], ["M9", 125.000, 387.007], ["M9", 125.000, 393.007], ["M9", 117.000, 381.007], ["M9", 117.000, 387.007], ["M9", 117.000, 393.007], ["M9", 125.000, 448.190], ["M9", 125.000, 454.190], ["M9", 125.000, 460.190], ["M9", 117.000, 448.190], ["M9", 117.000, 454.190], ["M9", 117.000, 460.190], ["M9", 157.000, 11.500], ["M9", 157.000, 17.500], ["M9", 157.000, 23.500], ["M9", 149.000, 11.500], ["M9", 149.000, 17.500], ["M9", 149.000, 23.500], ["M9", 157.000, 78.683], ["M9", 157.000, 84.683], ["M9", 157.000, 90.683], ["M9", 149.000, 78.683], ["M9", 149.000, 84.683], ["M9", 149.000, 90.683], ["M9", 157.000, 145.866], ["M9", 157.000, 151.866], ["M9", 157.000, 157.866], ["M9", 149.000, 145.866], ["M9", 149.000, 151.866], ["M9", 149.000, 157.866], ["M9", 157.000, 213.049], ["M9", 157.000, 219.049], ["M9", 157.000, 225.049], ["M9", 149.000, 213.049], ["M9", 149.000, 219.049], ["M9", 149.000, 225.049], ["M9", 157.000, 280.232], ["M9", 157.000, 286.232], ["M9", 157.000, 292.232], ["M9", 149.000, 280.232], ["M9", 149.000, 286.232], ["M9", 149.000, 292.232], ["M9", 157.000, 347.415], ["M9", 157.000, 353.415], ["M9", 157.000, 359.415], ["M9", 149.000, 347.415], ["M9", 149.000, 353.415], ["M9", 149.000, 359.415], ["M9", 157.000, 414.598], ["M9", 157.000, 420.598], ["M9", 157.000, 426.598], ["M9", 149.000, 414.598], ["M9", 149.000, 420.598], ["M9", 149.000, 426.598], ["M9", 189.000, 45.092], ["M9", 189.000, 51.092], ["M9", 189.000, 57.092], ["M9", 181.000, 45.092], ["M9", 181.000, 51.092], ["M9", 181.000, 57.092], ["M9", 189.000, 112.275], ["M9", 189.000, 118.275], ["M9", 189.000, 124.275], ["M9", 181.000, 112.275], ["M9", 181.000, 118.275], ["M9", 181.000, 124.275], ["M9", 189.000, 179.458], ["M9", 189.000, 185.458], ["M9", 189.000, 191.458], ["M9", 181.000, 179.458], ["M9", 181.000, 185.458], ["M9", 181.000, 191.458], ["M9", 189.000, 246.641], ["M9", 189.000, 252.641], ["M9", 189.000, 258.641], ["M9", 181.000, 246.641], ["M9", 181.000, 252.641], ["M9", 181.000, 258.641], ["M9", 189.000, 313.824], ["M9", 189.000, 319.824], ["M9", 189.000, 325.824], ["M9", 181.000, 313.824], ["M9", 181.000, 319.824], ["M9", 181.000, 325.824], ["M9", 189.000, 381.007], ["M9", 189.000, 387.007], ["M9", 189.000, 393.007], ["M9", 181.000, 381.007], ["M9", 181.000, 387.007], ["M9", 181.000, 393.007], ["M9", 189.000, 448.190], ["M9", 189.000, 454.190], ["M9", 189.000, 460.190], ["M9", 181.000, 448.190], ["M9", 181.000, 454.190], ["M9", 181.000, 460.190], ["M9", 221.000, 11.500], ["M9", 221.000, 17.500], ["M9", 221.000, 23.500], ["M9", 213.000, 11.500], ["M9", 213.000, 17.500], ["M9", 213.000, 23.500], ["M9", 221.000, 78.683], ["M9", 221.000, 84.683], ["M9", 221.000, 90.683], ["M9", 213.000, 78.683], ["M9", 213.000, 84.683], ["M9", 213.000, 90.683], ["M9", 221.000, 145.866], ["M9", 221.000, 151.866], ["M9", 221.000, 157.866], ["M9", 213.000, 145.866], ["M9", 213.000, 151.866], ["M9", 213.000, 157.866], ["M9", 221.000, 213.049], ["M9", 221.000, 219.049], ["M9", 221.000, 225.049], ["M9", 213.000, 213.049], ["M9", 213.000, 219.049], ["M9", 213.000, 225.049], ["M9", 221.000, 280.232], ["M9", 221.000, 286.232], ["M9", 221.000, 292.232], ["M9", 213.000, 280.232], ["M9", 213.000, 286.232], ["M9", 213.000, 292.232], ["M9", 221.000, 347.415], ["M9", 221.000, 353.415], ["M9", 221.000, 359.415], ["M9", 213.000, 347.415], ["M9", 213.000, 353.415], ["M9", 213.000, 359.415], ["M9", 221.000, 414.598], ["M9", 221.000, 420.598], ["M9", 221.000, 426.598], ["M9", 213.000, 414.598], ["M9", 213.000, 420.598], ["M9", 213.000, 426.598], ["M9", 253.000, 45.092], ["M9", 253.000, 51.092], ["M9", 253.000, 57.092], ["M9", 245.000, 45.092], ["M9", 245.000, 51.092], ["M9", 245.000, 57.092], ["M9", 253.000, 112.275], ["M9", 253.000, 118.275], ["M9", 253.000, 124.275], ["M9", 245.000, 112.275], ["M9", 245.000, 118.275], ["M9", 245.000, 124.275], ["M9", 253.000, 179.458], ["M9", 253.000, 185.458], ["M9", 253.000, 191.458], ["M9", 245.000, 179.458], ["M9", 245.000, 185.458], ["M9", 245.000, 191.458], ["M9", 293.000, 11.500], ["M9", 293.000, 17.500], ["M9", 293.000, 23.500], ["M9", 285.000, 11.500], ["M9", 285.000, 17.500], ["M9", 285.000, 23.500], ["M9", 277.000, 11.500], ["M9", 277.000, 17.500], ["M9", 277.000, 23.500], ["M9", 293.000, 78.683], ["M9", 293.000, 84.683], ["M9", 293.000, 90.683], ["M9", 285.000, 78.683], ["M9", 285.000, 84.683], ["M9", 285.000, 90.683], ["M9", 277.000, 78.683], ["M9", 277.000, 84.683], ["M9", 277.000, 90.683], ["M9", 293.000, 145.866], ["M9", 293.000, 151.866], ["M9", 293.000, 157.866], ["M9", 285.000, 145.866], ["M9", 285.000, 151.866], ["M9", 285.000, 157.866], ["M9", 277.000, 145.866], ["M9", 277.000, 151.866], ["M9", 277.000, 157.866], ["M9", 293.000, 213.049], ["M9", 293.000, 219.049], ["M9", 293.000, 225.049], ["M9", 285.000, 213.049], ["M9", 285.000, 219.049], ["M9", 285.000, 225.049], ["M9", 277.000, 213.049], ["M9", 277.000, 219.049], ["M9", 277.000, 225.049], ["M9", 325.000, 45.092], ["M9", 325.000, 51.092], ["M9", 325.000, 57.092], ["M9", 317.000, 45.092], ["M9", 317.000, 51.092], ["M9", 317.000, 57.092], ["M9", 325.000, 112.275], ["M9", 325.000, 118.275], ["M9", 325.000, 124.275], ["M9", 317.000, 112.275], ["M9", 317.000, 118.275], ["M9", 317.000, 124.275], ["M9", 325.000, 179.458], ["M9", 325.000, 185.458], ["M9", 325.000, 191.458], ["M9", 317.000, 179.458], ["M9", 317.000, 185.458], ["M9", 317.000, 191.458], ["M9", 357.000, 11.500], ["M9", 357.000, 17.500], ["M9", 357.000, 23.500], ["M9", 349.000, 11.500], ["M9", 349.000, 17.500], ["M9", 349.000, 23.500], ["M9", 357.000, 78.683], ["M9", 357.000, 84.683], ["M9", 357.000, 90.683], ["M9", 349.000, 78.683], ["M9", 349.000, 84.683], ["M9", 349.000, 90.683], ["M9", 357.000, 145.866], ["M9", 357.000, 151.866], ["M9", 357.000, 157.866], ["M9", 349.000, 145.866], ["M9", 349.000, 151.866], ["M9", 349.000, 157.866], ["M9", 357.000, 213.049], ["M9", 357.000, 219.049], ["M9", 357.000, 225.049], ["M9", 349.000, 213.049], ["M9", 349.000, 219.049], ["M9", 349.000, 225.049], ["M9", 389.000, 45.092], ["M9", 389.000, 51.092], ["M9", 389.000, 57.092], ["M9", 381.000, 45.092], ["M9", 381.000, 51.092], ["M9", 381.000, 57.092], ["M9", 389.000, 112.275], ["M9", 389.000, 118.275], ["M9", 389.000, 124.275], ["M9", 381.000, 112.275], ["M9", 381.000, 118.275], ["M9", 381.000, 124.275], ["M9", 389.000, 179.458], ["M9", 389.000, 185.458], ["M9", 389.000, 191.458], ["M9", 381.000, 179.458], ["M9", 381.000, 185.458], ["M9", 381.000, 191.458], ["M9", 421.000, 11.500], ["M9", 421.000, 17.500], ["M9", 421.000, 23.500], ["M9", 413.000, 11.500], ["M9", 413.000, 17.500], ["M9", 413.000, 23.500], ["M9", 421.000, 78.683], ["M9", 421.000, 84.683], ["M9", 421.000, 90.683], ["M9", 413.000, 78.683], ["M9", 413.000, 84.683], ["M9", 413.000, 90.683], ["M9", 421.000, 145.866], ["M9", 421.000, 151.866], ["M9", 421.000, 157.866], ["M9", 413.000, 145.866], ["M9", 413.000, 151.866], ["M9", 413.000, 157.866], ["M9", 421.000, 213.049], ["M9", 421.000, 219.049], ["M9", 421.000, 225.049], ["M9", 413.000, 213.049], ["M9", 413.000, 219.049], ["M9", 413.000, 225.049]]
sources.VSS = [["M9", 25.000, 45.092], ["M9", 25.000, 51.092], ["M9", 25.000, 57.092], ["M9", 17.000, 45.092], ["M9", 17.000, 51.092], ["M9", 17.000, 57.092], ["M9", 9.000, 45.092], ["M9", 9.000, 51.092], ["M9", 9.000, 57.092], ["M9", 25.000, 112.275], ["M9", 25.000, 118.275], ["M9", 25.000, 124.275], ["M9", 17.000, 112.275], ["M9", 17.000, 118.275], ["M9", 17.000, 124.275], ["M9", 9.000, 112.275], ["M9", 9.000, 118.275], ["M9", 9.000, 124.275], ["M9", 25.000, 179.458], ["M9", 25.000, 185.458], ["M9", 25.000, 191.458], ["M9", 17.000, 179.458], ["M9", 17.000, 185.458], ["M9", 17.000, 191.458], ["M9", 9.000, 179.458], ["M9", 9.000, 185.458], ["M9", 9.000, 191.458], ["M9", 25.000, 246.641], ["M9", 25.000, 252.641], ["M9", 25.000, 258.641], ["M9", 17.000, 246.641], ["M9", 17.000, 252.641], ["M9", 17.000, 258.641], ["M9", 9.000, 246.641], ["M9", 9.000, 252.641], ["M9", 9.000, 258.641], ["M9", 25.000, 313.824], ["M9", 25.000, 319.824], ["M9", 25.000, 325.824], ["M9", 17.000, 313.824], ["M9", 17.000, 319.824], ["M9", 17.000, 325.824], ["M9", 9.000, 313.824], ["M9", 9.000, 319.824], ["M9", 9.000, 325.824], ["M9", 25.000, 381.007], ["M9", 25.000, 387.007], ["M9", 25.000, 393.007], ["M9", 17.000, 381.007], ["M9", 17.000, 387.007], ["M9", 17.000, 393.007], ["M9", 9.000, 381.007], ["M9", 9.000, 387.007], ["M9", 9.000, 393.007], ["M9", 25.000, 448.190], ["M9", 25.000, 454.190], ["M9", 25.000, 460.190], ["M9", 17.000, 448.190], ["M9", 17.000, 454.190], ["M9", 17.000, 460.190], ["M9", 9.000, 448.190], ["M9", 9.000, 454.190], ["M9", 9.000, 460.190], ["M9", 57.000, 11.500], ["M9", 57.000, 17.500], ["M9", 57.000, 23.500], ["M9", 49.000, 11.500], ["M9", 49.000, 17.500], ["M9", 49.000, 23.500], ["M9", 57.000, 78.683], ["M9", 57.000, 84.683], ["M9", 57.000, 90.683], ["M9", 49.000, 78.683], ["M9", 49.000, 84.683], ["M9", 49.000, 90.683], ["M9", 57.000, 145.866], ["M9", 57.000, 151.866], ["M9", 57.000, 157.866], ["M9", 49.000, 145.866], ["M9", 49.000, 151.866], ["M9", 49.000, 157.866], ["M9", 57.000, 213.049], ["M9", 57.000, 219.049], ["M9", 57.000, 225.049], ["M9", 49.000, 213.049], ["M9", 49.000, 219.049], ["M9", 49.000, 225.049], ["M9", 57.000, 280.232], ["M9", 57.000, 286.232], ["M9", 57.000, 292.232], ["M9", 49.000, 280.232], ["M9", 49.000, 286.232], ["M9", 49.000, 292.232], ["M9", 57.000, 347.415], ["M9", 57.000, 353.415], ["M9", 57.000, 359.415], ["M9", 49.000, 347.415], ["M9", 49.000, 353.415], ["M9", 49.000, 359.415], ["M9", 57.000, 414.598], ["M9", 57.000, 420.598], ["M9", 57.000, 426.598], ["M9", 49.000, 414.598], ["M9", 49.000, 420.598], ["M9", 49.000, 426.598], ["M9", 89.000, 45.092], ["M9", 89.000, 51.092], ["M9", 89.000, 57.092], ["M9", 81.000, 45.092], ["M9", 81.000, 51.092], ["M9", 81.000, 57.092], ["M9", 89.000, 112.275], ["M9", 89.000, 118.275], ["M9", 89.000, 124.275], ["M9", 81.000, 112.275], ["M9", 81.000, 118.275], ["M9", 81.000, 124.275], ["M9", 89.000, 179.458], ["M9", 89.000, 185.458], ["M9", 89.000, 191.458], ["M9", 81.000, 179.458], ["M9", 81.000, 185.458], ["M9", 81.000, 191.458], ["M9", 89.000, 246.641], ["M9", 89.000, 252.641], ["M9", 89.000, 258.641], ["M9", 81.000, 246.641], ["M9", 81.000, 252.641], ["M9", 81.000, 258.641], ["M9", 89.000, 313.824], ["M9", 89.000, 319.824], ["M9", 89.000, 325.824], ["M9", 81.000, 313.824], ["M9", 81.000, 319.824], ["M9", 81.000, 325.824], ["M9", 89.000, 381.007], ["M9", 89.000, 387.007], ["M9", 89.000, 393.007], ["M9", 81.000, 381.007], ["M9", 81.000, 387.007], ["M9", 81.000, 393.007], ["M9", 89.000, 448.190], ["M9", 89.000, 454.190], ["M9", 89.000, 460.190], ["M9", 81.000, 448.190], ["M9", 81.000, 454.190], ["M9", 81.000, 460.190], ["M9", 121.000, 11.500], ["M9", 121.000, 17.500], ["M9", 121.000, 23.500], ["M9", 113.000, 11.500], ["M9", 113.000, 17.500], ["M9", 113.000, 23.500], ["M9", 121.000, 78.683], ["M9", 121.000, 84.683], ["M9", 121.000, 90.683], ["M9", 113.000, 78.683], ["M9", 113.000, 84.683], ["M9", 113.000, 90.683], ["M9", 121.000, 145.866], ["M9", 121.000, 151.866], ["M9", 121.000, 157.866], ["M9", 113.000, 145.866], ["M9", 113.000, 151.866], ["M9", 113.000, 157.866], ["M9", 121.000, 213.049], ["M9", 121.000, 219.049], ["M9", 121.000, 225.049], ["M9", 113.000, 213.049], ["M9", 113.000, 219.049], ["M9", 113.000, 225.049], ["M9", 121.000, 280.232], ["M9", 121.000, 286.232], ["M9", 121.000, 292.232], ["M9", 113.000, 280.232], ["M9", 113.000, 286.232], ["M9", 113.000, 292.232], ["M9", 121.000, 347.415], ["M9", 121.000, 353.415], ["M9", 121.000, 359.415], ["M9", 113.000, 347.415], ["M9", 113.000, 353.415], ["M9", 113.000, 359.415], ["M9", 121.000, 414.598], ["M9", 121.000, 420.598], ["M9", 121.000, 426.598], ["M9", 113.000, 414.598], ["M9", 113.000, 420.598], ["M9", 113.000, 426.598], ["M9", 153.000, 45.092], ["M9", 153.000, 51.092], ["M9", 153.000, 57.092], ["M9", 145.000, 45.092], ["M9", 145.000, 51.092], ["M9", 145.000, 57.092], ["M9", 153.000, 112.275], ["M9", 153.000, 118.275], ["M9", 153.000, 124.275], ["M9", 145.000, 112.275], ["M9", 145.000, 118.275], ["M9", 145.000, 124.275], ["M9", 153.000, 179.458], ["M9", 153.000, 185.458], ["M9", 153.000, 191.458], ["M9", 145.000, 179.458], ["M9", 145.000, 185.458], ["M9", 145.000, 191.458], ["M9", 153.000, 246.641], ["M9", 153.000, 252.641], ["M9", 153.000, 258.641], ["M9", 145.000, 246.641], ["M9", 145.000, 252.641], ["M9", 145.000, 258.641], ["M9", 153.000, 313.824], ["M9", 153.000, 319.824], ["M9", 153.000, 325.824], ["M9", 145.000, 313.824], ["M9", 145.000, 319.824], ["M9", 145.000, 325.824], ["M9", 153.000, 381.007], ["M9", 153.000, 387.007], ["M9", 153.000, 393.007], ["M9", 145.000, 381.007], ["M9", 145.000, 387.007], ["M9", 145.000, 393.007], ["M9", 153.000, 448.190], ["M9", 153.000, 454.190], ["M9", 153.000, 460.190], ["M9", 145.000, 448.190], ["M9", 145.000, 454.190], ["M9", 145.000, 460.190], ["M9", 193.000, 11.500], ["M9", 193.000, 17.500], ["M9", 193.000, 23.500], ["M9", 185.000, 11.500], ["M9", 185.000, 17.500], ["M9", 185.000, 23.500], ["M9", 177.000, 11.500], ["M9", 177.000, 17.500], ["M9", 177.000, 23.500], ["M9", 193.000, 78.683], ["M9", 193.000, 84.683], ["M9", 193.000, 90.683], ["M9", 185.000, 78.683], ["M9", 185.000, 84.683], ["M9", 185.000, 90.683], ["M9", 177.000, 78.683], ["M9", 177.000, 84.683], ["M9", 177.000, 90.683], ["M9", 193.000, 145.866], ["M9", 193.000, 151.866], ["M9", 193.000, 157.866], ["M9", 185.000, 145.866], ["M9", 185.000, 151.866], ["M9", 185.000, 157.866], ["M9", 177.000, 145.866], ["M9", 177.000, 151.866], ["M9", 177.000, 157.866], ["M9", 193.000, 213.049], ["M9", 193.000, 219.049], ["M9", 193.000, 225.049], ["M9", 185.000, 213.049], ["M9", 185.000, 219.049], ["M9", 185.000, 225.049], ["M9", 177.000, 213.049], ["M9", 177.000, 219.049], ["M9", 177.000, 225.049], ["M9", 193.000, 280.232], ["M9", 193.000, 286.232], ["M9", 193.000, 292.232], ["M9", 185.000, 280.232], ["M9", 185.000, 286.232], ["M9", 185.000, 292.232], ["M9", 177.000, 280.232], ["M9", 177.000, 286.232], ["M9", 177.000, 292.232], ["M9", 193.000, 347.415], ["M9", 193.000, 353.415], ["M9", 193.000, 359.415], ["M9", 185.000, 347.415], ["M9", 185.000, 353.415], ["M9", 185.000, 359.415], ["M9", 177.000, 347.415], ["M9", 177.000, 353.415], ["M9", 177.000, 359.415], ["M9", 193.000, 414.598], ["M9", 193.000, 420.598], ["M9", 193.000, 426.598], ["M9", 185.000, 414.598], ["M9", 185.000, 420.598], ["M9", 185.000, 426.598], ["M9", 177.000, 414.598], ["M9", 177.000, 420.598], ["M9", 177.000, 426.598], ["M9", 225.000, 45.092], ["M9", 225.000, 51.092], ["M9", 225.000, 57.092], ["M9", 217.000, 45.092], ["M9", 217.000, 51.092], ["M9", 217.000, 57.092], ["M9", 225.000, 112.275], ["M9", 225.000, 118.275], ["M9", 225.000, 124.275], ["M9", 217.000, 112.275], ["M9", 217.000, 118.275], ["M9", 217.000, 124.275], ["M9", 225.000, 179.458], ["M9", 225.000, 185.458], ["M9", 225.000, 191.458], ["M9", 217.000, 179.458], ["M9", 217.000, 185.458], ["M9", 217.000, 191.458], ["M9", 225.000, 246.641], ["M9", 225.000, 252.641], ["M9", 225.000, 258.641], ["M9", 217.000, 246.641], ["M9", 217.000, 252.641], ["M9", 217.000, 258.641], ["M9", 225.000, 313.824], ["M9", 225.000, 319.824], ["M9", 225.000, 325.824], ["M9", 217.000, 313.824], ["M9", 217.000, 319.824], ["M9", 217.000, 325.824], ["M9", 225.000, 381.007], ["M9", 225.000, 387.007], ["M9", 225.000, 393.007], ["M9", 217.000, 381.007], ["M9", 217.000, 387.007], ["M9", 217.000, 393.007], ["M9", 225.000, 448.190], ["M9", 225.000, 454.190], ["M9", 225.000, 460.190], ["M9", 217.000, 448.190], ["M9", 217.000, 454.190], ["M9", 217.000, 460.190], ["M9", 257.000, 11.500], ["M9", 257.000, 17.500], ["M9", 257.000, 23.500], ["M9", 249.000, 11.500], ["M9", 249.000, 17.500], ["M9", 249.000, 23.500], ["M9", 257.000, 78.683], ["M9", 257.000, 84.683], ["M9", 257.000, 90.683], ["M9", 249.000, 78.683], ["M9", 249.000, 84.683], ["M9", 249.000, 90.683], ["M9", 257.000, 145.866], ["M9", 257.000, 151.866], ["M9", 257.000, 157.866], ["M9", 249.000, 145.866], ["M9", 249.000, 151.866], ["M9", 249.000, 157.866], ["M9", 257.000, 213.049], ["M9", 257.000, 219.049], ["M9", 257.000, 225.049], ["M9", 249.000, 213.049], ["M9", 249.000, 219.049], ["M9", 249.000, 225.049], ["M9", 289.000, 45.092], ["M9", 289.000, 51.092], ["M9", 289.000, 57.092], ["M9", 281.000, 45.092], ["M9", 281.000, 51.092], ["M9", 281.000, 57.092], ["M9", 289.000, 112.275], ["M9", 289.000, 118.275], ["M9", 289.000, 124.275], ["M9", 281.000, 112.275], ["M9", 281.000, 118.275], ["M9", 281.000, 124.275], ["M9", 289.000, 179.458], ["M9", 289.000, 185.458], ["M9", 289.000, 191.458], ["M9", 281.000, 179.458], ["M9", 281.000, 185.458], ["M9", 281.000, 191.458], ["M9", 321.000, 11.500], ["M9", 321.000, 17.500], ["M9", 321.000, 23.500], ["M9", 313.000, 11.500], ["M9", 313.000, 17.500], ["M9", 313.000, 23.500], ["M9", 321.000, 78.683], ["M9", 321.000, 84.683], ["M9", 321.000, 90.683], ["M9", 313.000, 78.683], ["M9", 313.000, 84.683], ["M9", 313.000, 90.683], ["M9", 321.000, 145.866], ["M9", 321.000, 151.866], ["M9", 321.000, 157.866], ["M9", 313.000, 145.866], ["M9", 313.000, 151.866], ["M9", 313.000, 157.866], ["M9", 321.000, 213.049], ["M9", 321.000, 219.049], ["M9", 321.000, 225.049], ["M9", 313.000, 213.049], ["M9", 313.000, 219.049], ["M9", 313.000, 225.049], ["M9", 353.000, 45.092], ["M9", 353.000, 51.092], ["M9", 353.000, 57.092], ["M9", 345.000, 45.092], ["M9", 345.000, 51.092], ["M9", 345.000, 57.092], ["M9", 353.000, 112.275], ["M9", 353.000, 118.275], ["M9", 353.000, 124.275], ["M9", 345.000, 112.275], ["M9", 345.000, 118.275], ["M9", 345.000, 124.275], ["M9", 353.000, 179.458], ["M9", 353.000, 185.458], ["M9", 353.000, 191.458], ["M9", 345.000, 179.458], ["M9", 345.000, 185.458], ["M9", 345.000, 191.458], ["M9", 393.000, 11.500], ["M9", 393.000, 17.500], ["M9", 393.000, 23.500], ["M9", 385.000, 11.500], ["M9", 385.000, 17.500], ["M9", 385.000, 23.500], ["M9", 377.000, 11.500], ["M9", 377.000, 17.500], ["M9", 377.000, 23.500], ["M9", 393.000, 78.683], ["M9", 393.000, 84.683], ["M9", 393.000, 90.683], ["M9", 385.000, 78.683], ["M9", 385.000, 84.683], ["M9", 385.000, 90.683], ["M9", 377.000, 78.683], ["M9", 377.000, 84.683], ["M9", 377.000, 90.683], ["M9", 393.000, 145.866], ["M9", 393.000, 151.866], ["M9", 393.000, 157.866], ["M9", 385.000, 145.866], ["M9", 385.000, 151.866], ["M9", 385.000, 157.866], ["M9", 377.000, 145.866], ["M9", 377.000, 151.866], ["M9", 377.000, 157.866], ["M9", 393.000, 213.049], ["M9", 393.000, 219.049], ["M9", 393.000, 225.049], ["M9", 385.000, 213.049], ["M9", 385.000, 219.049], ["M9", 385.000, 225.049], ["M9", 377.000, 213.049], ["M9", 377.000, 219.049], ["M9", 377.000, 225.049], ["M9", 425.000, 45.092], ["M9", 425.000, 51.092], ["M9", 425.000, 57.092], ["M9", 417.000, 45.092], ["M9", 417.000, 51.092], ["M9", 417.000, 57.092], ["M9", 425.000, 112.275], ["M9", 425.000, 118.275], ["M9", 425.000, 124.275], ["M9", 417.000, 112.275], ["M9", 417.000, 118.275], ["M9", 417.000, 124.275], ["M9", 425.000, 179.458], ["M9", 425.000, 185.458], ["M9", 425.000, 191.458], ["M9", 417.000, 179.458], ["M9", 417.000, 185.458], ["M9", 417.000, 191.458]]
