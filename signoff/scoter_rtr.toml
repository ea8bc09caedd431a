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
sources.VDD = [["M9", 21.000, 11.500], ["M9", 21.000, 17.500], ["M9", 21.000, 23.500], ["M9", 13.000, 11.500], ["M9", 13.000, 17.500], ["M9", 13.000, 23.500], ["M9", 21.000, 80.012], ["M9", 21.000, 86.012], ["M9", 21.000, 92.012], ["M9", 13.000, 80.012], ["M9", 13.000, 86.012], ["M9", 13.000, 92.012], ["M9", 21.000, 148.525], ["M9", 21.000, 154.525], ["M9", 21.000, 160.525], ["M9", 13.000, 148.525], ["M9", 13.000, 154.525], ["M9", 13.000, 160.525], ["M9", 21.000, 217.037], ["M9", 21.000, 223.037], ["M9", 21.000, 229.037], ["M9", 13.000, 217.037], ["M9", 13.000, 223.037], ["M9", 13.000, 229.037], ["M9", 21.000, 285.549], ["M9", 21.000, 291.549], ["M9", 21.000, 297.549], ["M9", 13.000, 285.549], ["M9", 13.000, 291.549], ["M9", 13.000, 297.549], ["M9", 21.000, 354.062], ["M9", 21.000, 360.062], ["M9", 21.000, 366.062], ["M9", 13.000, 354.062], ["M9", 13.000, 360.062], ["M9", 13.000, 366.062], ["M9", 21.000, 422.574], ["M9", 21.000, 428.574], ["M9", 21.000, 434.574], ["M9", 13.000, 422.574], ["M9", 13.000, 428.574], ["M9", 13.000, 434.574], ["M9", 53.000, 45.756], ["M9", 53.000, 51.756], ["M9", 53.000, 57.756], ["M9", 45.000, 45.756], ["M9", 45.000, 51.756], ["M9", 45.000, 57.756], ["M9", 53.000, 114.268], ["M9", 53.000, 120.268], ["M9", 53.000, 126.268], ["M9", 45.000, 114.268], ["M9", 45.000, 120.268], ["M9", 45.000, 126.268], ["M9", 53.000, 182.781], ["M9", 53.000, 188.781], ["M9", 53.000, 194.781], ["M9", 45.000, 182.781], ["M9", 45.000, 188.781], ["M9", 45.000, 194.781], ["M9", 53.000, 251.293], ["M9", 53.000, 257.293], ["M9", 53.000, 263.293], ["M9", 45.000, 251.293], ["M9", 45.000, 257.293], ["M9", 45.000, 263.293], ["M9", 53.000, 319.805], ["M9", 53.000, 325.805], ["M9", 53.000, 331.805], ["M9", 45.000, 319.805], ["M9", 45.000, 325.805], ["M9", 45.000, 331.805], ["M9", 53.000, 388.318], ["M9", 53.000, 394.318], ["M9", 53.000, 400.318], ["M9", 45.000, 388.318], ["M9", 45.000, 394.318], ["M9", 45.000, 400.318], ["M9", 53.000, 456.830], ["M9", 53.000, 462.830], ["M9", 53.000, 468.830], ["M9", 45.000, 456.830], ["M9", 45.000, 462.830], ["M9", 45.000, 468.830], ["M9", 93.000, 11.500], ["M9", 93.000, 17.500], ["M9", 93.000, 23.500], ["M9", 85.000, 11.500], ["M9", 85.000, 17.500], ["M9", 85.000, 23.500], ["M9", 77.000, 11.500], ["M9", 77.000, 17.500], ["M9", 77.000, 23.500], ["M9", 93.000, 80.012], ["M9", 93.000, 86.012], ["M9", 93.000, 92.012], ["M9", 85.000, 80.012], ["M9", 85.000, 86.012], ["M9", 85.000, 92.012], ["M9", 77.000, 80.012], ["M9", 77.000, 86.012], ["M9", 77.000, 92.012], ["M9", 93.000, 148.525], ["M9", 93.000, 154.525], ["M9", 93.000, 160.525], ["M9", 85.000, 148.525], ["M9", 85.000, 154.525], ["M9", 85.000, 160.525], ["M9", 77.000, 148.525], ["M9", 77.000, 154.525], ["M9", 77.000, 160.525], ["M9", 93.000, 217.037], ["M9", 93.000, 223.037], ["M9", 93.000, 229.037], ["M9", 85.000, 217.037], ["M9", 85.000, 223.037], ["M9", 85.000, 229.037], ["M9", 77.000, 217.037], ["M9", 77.000, 223.037], ["M9", 77.000, 229.037], ["M9", 93.000, 285.549], ["M9", 93.000, 291.549], ["M9", 93.000, 297.549], ["M9", 85.000, 285.549], ["M9", 85.000, 291.549], ["M9", 85.000, 297.549], ["M9", 77.000, 285.549], ["M9", 77.000, 291.549], ["M9", 77.000, 297.549], ["M9", 93.000, 354.062], ["M9", 93.000, 360.062], ["M9", 93.000, 366.062], ["M9", 85.000, 354.062], ["M9", 85.000, 360.062], ["M9", 85.000, 366.062], ["M9", 77.000, 354.062], ["M9", 77.000, 360.062], ["M9", 77.000, 366.062], ["M9", 93.000, 422.574], ["M9", 93.000, 428.574], ["M9", 93.000, 434.574], ["M9", 85.000, 422.574], ["M9", 85.000, 428.574], ["M9", 85.000, 434.574], ["M9", 77.000, 422.574], ["M9", 77.000, 428.574], ["M9", 77.000, 434.574], ["M9", 125.000, 45.756], ["M9", 125.000, 51.756], ["M9", 125.000, 57.756], ["M9", 117.000, 45.756], ["M9", 117.000, 51.756], ["M9", 117.000, 57.756], ["M9", 125.000, 114.268], ["M9", 125.000, 120.268], ["M9", 125.000, 126.268], ["M9", 117.000, 114.268], ["M9", 117.000, 120.268], ["M9", 117.000, 126.268], ["M9", 125.000, 182.781], ["M9", 125.000, 188.781], ["M9", 125.000, 194.781], ["M9", 117.000, 182.781], ["M9", 117.000, 188.781], ["M9", 117.000, 194.781], ["M9", 125.000, 251.293], ["M9", 125.000, 257.293], ["M9", 125.000, 263.293], ["M9", 117.000, 251.293], ["M9", 117.000, 257.293], ["M9", 117.000, 263.293], ["M9", 125.000, 319.805], ["M9", 125.000, 325.805], ["M9", 125.000, 331.805], ["M9", 117.000, 319.805], ["M9", 117.000, 325.805], ["M9", 117.000, 331.805], ["M9", 125.000, 388.318], ["M9", 125.000, 394.318], ["M9", 125.000, 400.318], ["M9", 117.000, 388.318], ["M9", 117.000, 394.318], ["M9", 117.000, 400.318], ["M9", 125.000, 456.830], ["M9", 125.000, 462.830], ["M9", 125.000, 468.830], ["M9", 117.000, 456.830], ["M9", 117.000, 462.830], ["M9", 117.000, 468.830], ["M9", 157.000, 11.500], ["M9", 157.000, 17.500], ["M9", 157.000, 23.500], ["M9", 149.000, 11.500], ["M9", 149.000, 17.500], ["M9", 149.000, 23.500], ["M9", 157.000, 80.012], ["M9", 157.000, 86.012], ["M9", 157.000, 92.012], ["M9", 149.000, 80.012], ["M9", 149.000, 86.012], ["M9", 149.000, 92.012], ["M9", 157.000, 148.525], ["M9", 157.000, 154.525], ["M9", 157.000, 160.525], ["M9", 149.000, 148.525], ["M9", 149.000, 154.525], ["M9", 149.000, 160.525], ["M9", 157.000, 217.037], ["M9", 157.000, 223.037], ["M9", 157.000, 229.037], ["M9", 149.000, 217.037], ["M9", 149.000, 223.037], ["M9", 149.000, 229.037], ["M9", 157.000, 285.549], ["M9", 157.000, 291.549], ["M9", 157.000, 297.549], ["M9", 149.000, 285.549], ["M9", 149.000, 291.549], ["M9", 149.000, 297.549], ["M9", 157.000, 354.062], ["M9", 157.000, 360.062], ["M9", 157.000, 366.062], ["M9", 149.000, 354.062], ["M9", 149.000, 360.062], ["M9", 149.000, 366.062], ["M9", 157.000, 422.574], ["M9", 157.000, 428.574], ["M9", 157.000, 434.574], ["M9", 149.000, 422.574], ["M9", 149.000, 428.574], ["M9", 149.000, 434.574], ["M9", 189.000, 45.756], ["M9", 189.000, 51.756], ["M9", 189.000, 57.756], ["M9", 181.000, 45.756], ["M9", 181.000, 51.756], ["M9", 181.000, 57.756], ["M9", 189.000, 114.268], ["M9", 189.000, 120.268], ["M9", 189.000, 126.268], ["M9", 181.000, 114.268], ["M9", 181.000, 120.268], ["M9", 181.000, 126.268], ["M9", 189.000, 182.781], ["M9", 189.000, 188.781], ["M9", 189.000, 194.781], ["M9", 181.000, 182.781], ["M9", 181.000, 188.781], ["M9", 181.000, 194.781], ["M9", 189.000, 251.293], ["M9", 189.000, 257.293], ["M9", 189.000, 263.293], ["M9", 181.000, 251.293], ["M9", 181.000, 257.293], ["M9", 181.000, 263.293], ["M9", 189.000, 319.805], ["M9", 189.000, 325.805], ["M9", 189.000, 331.805], ["M9", 181.000, 319.805], ["M9", 181.000, 325.805], ["M9", 181.000, 331.805], ["M9", 189.000, 388.318], ["M9", 189.000, 394.318], ["M9", 189.000, 400.318], ["M9", 181.000, 388.318], ["M9", 181.000, 394.318], ["M9", 181.000, 400.318], ["M9", 189.000, 456.830], ["M9", 189.000, 462.830], ["M9", 189.000, 468.830], ["M9", 181.000, 456.830], ["M9", 181.000, 462.830], ["M9", 181.000, 468.830], ["M9", 229.000, 11.500], ["M9", 229.000, 17.500], ["M9", 229.000, 23.500], ["M9", 221.000, 11.500], ["M9", 221.000, 17.500], ["M9", 221.000, 23.500], ["M9", 213.000, 11.500], ["M9", 213.000, 17.500], ["M9", 213.000, 23.500], ["M9", 229.000, 80.012], ["M9", 229.000, 86.012], ["M9", 229.000, 92.012], ["M9", 221.000, 80.012], ["M9", 221.000, 86.012], ["M9", 221.000, 92.012], ["M9", 213.000, 80.012], ["M9", 213.000, 86.012], ["M9", 213.000, 92.012], ["M9", 229.000, 148.525], ["M9", 229.000, 154.525], ["M9", 229.000, 160.525], ["M9", 221.000, 148.525], ["M9", 221.000, 154.525], ["M9", 221.000, 160.525], ["M9", 213.000, 148.525], ["M9", 213.000, 154.525], ["M9", 213.000, 160.525], ["M9", 229.000, 217.037], ["M9", 229.000, 223.037], ["M9", 229.000, 229.037], ["M9", 221.000, 217.037], ["M9", 221.000, 223.037], ["M9", 221.000, 229.037], ["M9", 213.000, 217.037], ["M9", 213.000, 223.037], ["M9", 213.000, 229.037], ["M9", 229.000, 285.549], ["M9", 229.000, 291.549], ["M9", 229.000, 297.549], ["M9", 221.000, 285.549], ["M9", 221.000, 291.549], ["M9", 221.000, 297.549], ["M9", 213.000, 285.549], ["M9", 213.000, 291.549], ["M9", 213.000, 297.549], ["M9", 229.000, 354.062], ["M9", 229.000, 360.062], ["M9", 229.000, 366.062], ["M9", 221.000, 354.062], ["M9", 221.000, 360.062], ["M9", 221.000, 366.062], ["M9", 213.000, 354.062], ["M9", 213.000, 360.062], ["M9", 213.000, 366.062], ["M9", 229.000, 422.574], ["M9", 229.000, 428.574], ["M9", 229.000, 434.574], ["M9", 221.000, 422.574], ["M9", 221.000, 428.574], ["M9", 221.000, 434.574], ["M9", 213.000, 422.574], ["M9", 213.000, 428.574], ["M9", 213.000, 434.574], ["M9", 261.000, 45.756], ["M9", 261.000, 51.756], ["M9", 261.000, 57.756], ["M9", 253.000, 45.756], ["M9", 253.000, 51.756], ["M9", 253.000, 57.756], ["M9", 261.000, 114.268], ["M9", 261.000, 120.268], ["M9", 261.000, 126.268], ["M9", 253.000, 114.268], ["M9", 253.000, 120.268], ["M9", 253.000, 126.268], ["M9", 261.000, 182.781], ["M9", 261.000, 188.781], ["M9", 261.000, 194.781], ["M9", 253.000, 182.781], ["M9", 253.000, 188.781], ["M9", 253.000, 194.781], ["M9", 293.000, 11.500], ["M9", 293.000, 17.500], ["M9", 293.000, 23.500], ["M9", 285.000, 11.500], ["M9", 285.000, 17.500], ["M9", 285.000, 23.500], ["M9", 293.000, 80.012], ["M9", 293.000, 86.012], ["M9", 293.000, 92.012], ["M9", 285.000, 80.012], ["M9", 285.000, 86.012], ["M9", 285.000, 92.012], ["M9", 293.000, 148.525], ["M9", 293.000, 154.525], ["M9", 293.000, 160.525], ["M9", 285.000, 148.525], ["M9", 285.000, 154.525], ["M9", 285.000, 160.525], ["M9", 293.000, 217.037], ["M9", 293.000, 223.037], ["M9", 293.000, 229.037], ["M9", 285.000, 217.037], ["M9", 285.000, 223.037], ["M9", 285.000, 229.037], ["M9", 325.000, 45.756], ["M9", 325.000, 51.756], ["M9", 325.000, 57.756], ["M9", 317.000, 45.756], ["M9", 317.000, 51.756], ["M9", 317.000, 57.756], ["M9", 325.000, 114.268], ["M9", 325.000, 120.268], ["M9", 325.000, 126.268], ["M9", 317.000, 114.268], ["M9", 317.000, 120.268], ["M9", 317.000, 126.268], ["M9", 325.000, 182.781], ["M9", 325.000, 188.781], ["M9", 325.000, 194.781], ["M9", 317.000, 182.781], ["M9", 317.000, 188.781], ["M9", 317.000, 194.781], ["M9", 357.000, 11.500], ["M9", 357.000, 17.500], ["M9", 357.000, 23.500], ["M9", 349.000, 11.500], ["M9", 349.000, 17.500], ["M9", 349.000, 23.500], ["M9", 357.000, 80.012], ["M9", 357.000, 86.012], ["M9", 357.000, 92.012], ["M9", 349.000, 80.012], ["M9", 349.000, 86.012], ["M9", 349.000, 92.012], ["M9", 357.000, 148.525], ["M9", 357.000, 154.525], ["M9", 357.000, 160.525], ["M9", 349.000, 148.525], ["M9", 349.000, 154.525], ["M9", 349.000, 160.525], ["M9", 357.000, 217.037], ["M9", 357.000, 223.037], ["M9", 357.000, 229.037], ["M9", 349.000, 217.037], ["M9", 349.000, 223.037], ["M9", 349.000, 229.037], ["M9", 397.000, 45.756], ["M9", 397.000, 51.756], ["M9", 397.000, 57.756], ["M9", 389.000, 45.756], ["M9", 389.000, 51.756], ["M9", 389.000, 57.756], ["M9", 381.000, 45.756], ["M9", 381.000, 51.756], ["M9", 381.000, 57.756], ["M9", 397.000, 114.268], ["M9", 397.000, 120.268], ["M9", 397.000, 126.268], ["M9", 389.000, 114.268], ["M9", 389.000, 120.268], ["M9", 389.000, 126.268], ["M9", 381.000, 114.268], ["M9", 381.000, 120.268], ["M9", 381.000, 126.268], ["M9", 397.000, 182.781], ["M9", 397.000, 188.781], ["M9", 397.000, 194.781], ["M9", 389.000, 182.781], ["M9", 389.000, 188.781], ["M9", 389.000, 194.781], ["M9", 381.000, 182.781], ["M9", 381.000, 188.781], ["M9", 381.000, 194.781], ["M9", 429.000, 11.500], ["M9", 429.000, 17.500], ["M9", 429.000, 23.500], ["M9", 421.000, 11.500], ["M9", 421.000, 17.500], ["M9", 421.000, 23.500], ["M9", 429.000, 80.012], ["M9", 429.000, 86.012], ["M9", 429.000, 92.012], ["M9", 421.000, 80.012], ["M9", 421.000, 86.012], ["M9", 421.000, 92.012], ["M9", 429.000, 148.525], ["M9", 429.000, 154.525], ["M9", 429.000, 160.525], ["M9", 421.000, 148.525], ["M9", 421.000, 154.525], ["M9", 421.000, 160.525], ["M9", 429.000, 217.037], ["M9", 429.000, 223.037], ["M9", 429.000, 229.037], ["M9", 421.000, 217.037], ["M9", 421.000, 223.037], ["M9", 421.000, 229.037]]
sources.VSS = [["M9", 25.000, 45.756], ["M9", 25.000, 51.756], ["M9", 25.000, 57.756], ["M9", 17.000, 45.756], ["M9", 17.000, 51.756], ["M9", 17.000, 57.756], ["M9", 9.000, 45.756], ["M9", 9.000, 51.756], ["M9", 9.000, 57.756], ["M9", 25.000, 114.268], ["M9", 25.000, 120.268], ["M9", 25.000, 126.268], ["M9", 17.000, 114.268], ["M9", 17.000, 120.268], ["M9", 17.000, 126.268], ["M9", 9.000, 114.268], ["M9", 9.000, 120.268], ["M9", 9.000, 126.268], ["M9", 25.000, 182.781], ["M9", 25.000, 188.781], ["M9", 25.000, 194.781], ["M9", 17.000, 182.781], ["M9", 17.000, 188.781], ["M9", 17.000, 194.781], ["M9", 9.000, 182.781], ["M9", 9.000, 188.781], ["M9", 9.000, 194.781], ["M9", 25.000, 251.293], ["M9", 25.000, 257.293], ["M9", 25.000, 263.293], ["M9", 17.000, 251.293], ["M9", 17.000, 257.293], ["M9", 17.000, 263.293], ["M9", 9.000, 251.293], ["M9", 9.000, 257.293], ["M9", 9.000, 263.293], ["M9", 25.000, 319.805], ["M9", 25.000, 325.805], ["M9", 25.000, 331.805], ["M9", 17.000, 319.805], ["M9", 17.000, 325.805], ["M9", 17.000, 331.805], ["M9", 9.000, 319.805], ["M9", 9.000, 325.805], ["M9", 9.000, 331.805], ["M9", 25.000, 388.318], ["M9", 25.000, 394.318], ["M9", 25.000, 400.318], ["M9", 17.000, 388.318], ["M9", 17.000, 394.318], ["M9", 17.000, 400.318], ["M9", 9.000, 388.318], ["M9", 9.000, 394.318], ["M9", 9.000, 400.318], ["M9", 25.000, 456.830], ["M9", 25.000, 462.830], ["M9", 25.000, 468.830], ["M9", 17.000, 456.830], ["M9", 17.000, 462.830], ["M9", 17.000, 468.830], ["M9", 9.000, 456.830], ["M9", 9.000, 462.830], ["M9", 9.000, 468.830], ["M9", 57.000, 11.500], ["M9", 57.000, 17.500], ["M9", 57.000, 23.500], ["M9", 49.000, 11.500], ["M9", 49.000, 17.500], ["M9", 49.000, 23.500], ["M9", 57.000, 80.012], ["M9", 57.000, 86.012], ["M9", 57.000, 92.012], ["M9", 49.000, 80.012], ["M9", 49.000, 86.012], ["M9", 49.000, 92.012], ["M9", 57.000, 148.525], ["M9", 57.000, 154.525], ["M9", 57.000, 160.525], ["M9", 49.000, 148.525], ["M9", 49.000, 154.525], ["M9", 49.000, 160.525], ["M9", 57.000, 217.037], ["M9", 57.000, 223.037], ["M9", 57.000, 229.037], ["M9", 49.000, 217.037], ["M9", 49.000, 223.037], ["M9", 49.000, 229.037], ["M9", 57.000, 285.549], ["M9", 57.000, 291.549], ["M9", 57.000, 297.549], ["M9", 49.000, 285.549], ["M9", 49.000, 291.549], ["M9", 49.000, 297.549], ["M9", 57.000, 354.062], ["M9", 57.000, 360.062], ["M9", 57.000, 366.062], ["M9", 49.000, 354.062], ["M9", 49.000, 360.062], ["M9", 49.000, 366.062], ["M9", 57.000, 422.574], ["M9", 57.000, 428.574], ["M9", 57.000, 434.574], ["M9", 49.000, 422.574], ["M9", 49.000, 428.574], ["M9", 49.000, 434.574], ["M9", 89.000, 45.756], ["M9", 89.000, 51.756], ["M9", 89.000, 57.756], ["M9", 81.000, 45.756], ["M9", 81.000, 51.756], ["M9", 81.000, 57.756], ["M9", 89.000, 114.268], ["M9", 89.000, 120.268], ["M9", 89.000, 126.268], ["M9", 81.000, 114.268], ["M9", 81.000, 120.268], ["M9", 81.000, 126.268], ["M9", 89.000, 182.781], ["M9", 89.000, 188.781], ["M9", 89.000, 194.781], ["M9", 81.000, 182.781], ["M9", 81.000, 188.781], ["M9", 81.000, 194.781], ["M9", 89.000, 251.293], ["M9", 89.000, 257.293], ["M9", 89.000, 263.293], ["M9", 81.000, 251.293], ["M9", 81.000, 257.293], ["M9", 81.000, 263.293], ["M9", 89.000, 319.805], ["M9", 89.000, 325.805], ["M9", 89.000, 331.805], ["M9", 81.000, 319.805], ["M9", 81.000, 325.805], ["M9", 81.000, 331.805], ["M9", 89.000, 388.318], ["M9", 89.000, 394.318], ["M9", 89.000, 400.318], ["M9", 81.000, 388.318], ["M9", 81.000, 394.318], ["M9", 81.000, 400.318], ["M9", 89.000, 456.830], ["M9", 89.000, 462.830], ["M9", 89.000, 468.830], ["M9", 81.000, 456.830], ["M9", 81.000, 462.830], ["M9", 81.000, 468.830], ["M9", 121.000, 11.500], ["M9", 121.000, 17.500], ["M9", 121.000, 23.500], ["M9", 113.000, 11.500], ["M9", 113.000, 17.500], ["M9", 113.000, 23.500], ["M9", 121.000, 80.012], ["M9", 121.000, 86.012], ["M9", 121.000, 92.012], ["M9", 113.000, 80.012], ["M9", 113.000, 86.012], ["M9", 113.000, 92.012], ["M9", 121.000, 148.525], ["M9", 121.000, 154.525], ["M9", 121.000, 160.525], ["M9", 113.000, 148.525], ["M9", 113.000, 154.525], ["M9", 113.000, 160.525], ["M9", 121.000, 217.037], ["M9", 121.000, 223.037], ["M9", 121.000, 229.037], ["M9", 113.000, 217.037], ["M9", 113.000, 223.037], ["M9", 113.000, 229.037], ["M9", 121.000, 285.549], ["M9", 121.000, 291.549], ["M9", 121.000, 297.549], ["M9", 113.000, 285.549], ["M9", 113.000, 291.549], ["M9", 113.000, 297.549], ["M9", 121.000, 354.062], ["M9", 121.000, 360.062], ["M9", 121.000, 366.062], ["M9", 113.000, 354.062], ["M9", 113.000, 360.062], ["M9", 113.000, 366.062], ["M9", 121.000, 422.574], ["M9", 121.000, 428.574], ["M9", 121.000, 434.574], ["M9", 113.000, 422.574], ["M9", 113.000, 428.574], ["M9", 113.000, 434.574], ["M9", 161.000, 45.756], ["M9", 161.000, 51.756], ["M9", 161.000, 57.756], ["M9", 153.000, 45.756], ["M9", 153.000, 51.756], ["M9", 153.000, 57.756], ["M9", 145.000, 45.756], ["M9", 145.000, 51.756], ["M9", 145.000, 57.756], ["M9", 161.000, 114.268], ["M9", 161.000, 120.268], ["M9", 161.000, 126.268], ["M9", 153.000, 114.268], ["M9", 153.000, 120.268], ["M9", 153.000, 126.268], ["M9", 145.000, 114.268], ["M9", 145.000, 120.268], ["M9", 145.000, 126.268], ["M9", 161.000, 182.781], ["M9", 161.000, 188.781], ["M9", 161.000, 194.781], ["M9", 153.000, 182.781], ["M9", 153.000, 188.781], ["M9", 153.000, 194.781], ["M9", 145.000, 182.781], ["M9", 145.000, 188.781], ["M9", 145.000, 194.781], ["M9", 161.000, 251.293], ["M9", 161.000, 257.293], ["M9", 161.000, 263.293], ["M9", 153.000, 251.293], ["M9", 153.000, 257.293], ["M9", 153.000, 263.293], ["M9", 145.000, 251.293], ["M9", 145.000, 257.293], ["M9", 145.000, 263.293], ["M9", 161.000, 319.805], ["M9", 161.000, 325.805], ["M9", 161.000, 331.805], ["M9", 153.000, 319.805], ["M9", 153.000, 325.805], ["M9", 153.000, 331.805], ["M9", 145.000, 319.805], ["M9", 145.000, 325.805], ["M9", 145.000, 331.805], ["M9", 161.000, 388.318], ["M9", 161.000, 394.318], ["M9", 161.000, 400.318], ["M9", 153.000, 388.318], ["M9", 153.000, 394.318], ["M9", 153.000, 400.318], ["M9", 145.000, 388.318], ["M9", 145.000, 394.318], ["M9", 145.000, 400.318], ["M9", 161.000, 456.830], ["M9", 161.000, 462.830], ["M9", 161.000, 468.830], ["M9", 153.000, 456.830], ["M9", 153.000, 462.830], ["M9", 153.000, 468.830], ["M9", 145.000, 456.830], ["M9", 145.000, 462.830], ["M9", 145.000, 468.830], ["M9", 193.000, 11.500], ["M9", 193.000, 17.500], ["M9", 193.000, 23.500], ["M9", 185.000, 11.500], ["M9", 185.000, 17.500], ["M9", 185.000, 23.500], ["M9", 193.000, 80.012], ["M9", 193.000, 86.012], ["M9", 193.000, 92.012], ["M9", 185.000, 80.012], ["M9", 185.000, 86.012], ["M9", 185.000, 92.012], ["M9", 193.000, 148.525], ["M9", 193.000, 154.525], ["M9", 193.000, 160.525], ["M9", 185.000, 148.525], ["M9", 185.000, 154.525], ["M9", 185.000, 160.525], ["M9", 193.000, 217.037], ["M9", 193.000, 223.037], ["M9", 193.000, 229.037], ["M9", 185.000, 217.037], ["M9", 185.000, 223.037], ["M9", 185.000, 229.037], ["M9", 193.000, 285.549], ["M9", 193.000, 291.549], ["M9", 193.000, 297.549], ["M9", 185.000, 285.549], ["M9", 185.000, 291.549], ["M9", 185.000, 297.549], ["M9", 193.000, 354.062], ["M9", 193.000, 360.062], ["M9", 193.000, 366.062], ["M9", 185.000, 354.062], ["M9", 185.000, 360.062], ["M9", 185.000, 366.062], ["M9", 193.000, 422.574], ["M9", 193.000, 428.574], ["M9", 193.000, 434.574], ["M9", 185.000, 422.574], ["M9", 185.000, 428.574], ["M9", 185.000, 434.574], ["M9", 225.000, 45.756], ["M9", 225.000, 51.756], ["M9", 225.000, 57.756], ["M9", 217.000, 45.756], ["M9", 217.000, 51.756], ["M9", 217.000, 57.756], ["M9", 225.000, 114.268], ["M9", 225.000, 120.268], ["M9", 225.000, 126.268], ["M9", 217.000, 114.268], ["M9", 217.000, 120.268], ["M9", 217.000, 126.268], ["M9", 225.000, 182.781], ["M9", 225.000, 188.781], ["M9", 225.000, 194.781], ["M9", 217.000, 182.781], ["M9", 217.000, 188.781], ["M9", 217.000, 194.781], ["M9", 225.000, 251.293], ["M9", 225.000, 257.293], ["M9", 225.000, 263.293], ["M9", 217.000, 251.293], ["M9", 217.000, 257.293], ["M9", 217.000, 263.293], ["M9", 225.000, 319.805], ["M9", 225.000, 325.805], ["M9", 225.000, 331.805], ["M9", 217.000, 319.805], ["M9", 217.000, 325.805], ["M9", 217.000, 331.805], ["M9", 225.000, 388.318], ["M9", 225.000, 394.318], ["M9", 225.000, 400.318], ["M9", 217.000, 388.318], ["M9", 217.000, 394.318], ["M9", 217.000, 400.318], ["M9", 225.000, 456.830], ["M9", 225.000, 462.830], ["M9", 225.000, 468.830], ["M9", 217.000, 456.830], ["M9", 217.000, 462.830], ["M9", 217.000, 468.830], ["M9", 257.000, 11.500], ["M9", 257.000, 17.500], ["M9", 257.000, 23.500], ["M9", 249.000, 11.500], ["M9", 249.000, 17.500], ["M9", 249.000, 23.500], ["M9", 257.000, 80.012], ["M9", 257.000, 86.012], ["M9", 257.000, 92.012], ["M9", 249.000, 80.012], ["M9", 249.000, 86.012], ["M9", 249.000, 92.012], ["M9", 257.000, 148.525], ["M9", 257.000, 154.525], ["M9", 257.000, 160.525], ["M9", 249.000, 148.525], ["M9", 249.000, 154.525], ["M9", 249.000, 160.525], ["M9", 257.000, 217.037], ["M9", 257.000, 223.037], ["M9", 257.000, 229.037], ["M9", 249.000, 217.037], ["M9", 249.000, 223.037], ["M9", 249.000, 229.037], ["M9", 289.000, 45.756], ["M9", 289.000, 51.756], ["M9", 289.000, 57.756], ["M9", 281.000, 45.756], ["M9", 281.000, 51.756], ["M9", 281.000, 57.756], ["M9", 289.000, 114.268], ["M9", 289.000, 120.268], ["M9", 289.000, 126.268], ["M9", 281.000, 114.268], ["M9", 281.000, 120.268], ["M9", 281.000, 126.268], ["M9", 289.000, 182.781], ["M9", 289.000, 188.781], ["M9", 289.000, 194.781], ["M9", 281.000, 182.781], ["M9", 281.000, 188.781], ["M9", 281.000, 194.781], ["M9", 329.000, 11.500], ["M9", 329.000, 17.500], ["M9", 329.000, 23.500], ["M9", 321.000, 11.500], ["M9", 321.000, 17.500], ["M9", 321.000, 23.500], ["M9", 329.000, 80.012], ["M9", 329.000, 86.012], ["M9", 329.000, 92.012], ["M9", 321.000, 80.012], ["M9", 321.000, 86.012], ["M9", 321.000, 92.012], ["M9", 329.000, 148.525], ["M9", 329.000, 154.525], ["M9", 329.000, 160.525], ["M9", 321.000, 148.525], ["M9", 321.000, 154.525], ["M9", 321.000, 160.525], ["M9", 329.000, 217.037], ["M9", 329.000, 223.037], ["M9", 329.000, 229.037], ["M9", 321.000, 217.037], ["M9", 321.000, 223.037], ["M9", 321.000, 229.037], ["M9", 361.000, 45.756], ["M9", 361.000, 51.756], ["M9", 361.000, 57.756], ["M9", 353.000, 45.756], ["M9", 353.000, 51.756], ["M9", 353.000, 57.756], ["M9", 361.000, 114.268], ["M9", 361.000, 120.268], ["M9", 361.000, 126.268], ["M9", 353.000, 114.268], ["M9", 353.000, 120.268], ["M9", 353.000, 126.268], ["M9", 361.000, 182.781], ["M9", 361.000, 188.781], ["M9", 361.000, 194.781], ["M9", 353.000, 182.781], ["M9", 353.000, 188.781], ["M9", 353.000, 194.781], ["M9", 393.000, 11.500], ["M9", 393.000, 17.500], ["M9", 393.000, 23.500], ["M9", 385.000, 11.500], ["M9", 385.000, 17.500], ["M9", 385.000, 23.500], ["M9", 393.000, 80.012], ["M9", 393.000, 86.012], ["M9", 393.000, 92.012], ["M9", 385.000, 80.012], ["M9", 385.000, 86.012], ["M9", 385.000, 92.012], ["M9", 393.000, 148.525], ["M9", 393.000, 154.525], ["M9", 393.000, 160.525], ["M9", 385.000, 148.525], ["M9", 385.000, 154.525], ["M9", 385.000, 160.525], ["M9", 393.000, 217.037], ["M9", 393.000, 223.037], ["M9", 393.000, 229.037], ["M9", 385.000, 217.037], ["M9", 385.000, 223.037], ["M9", 385.000, 229.037], ["M9", 425.000, 45.756], ["M9", 425.000, 51.756], ["M9", 425.000, 57.756], ["M9", 417.000, 45.756], ["M9", 417.000, 51.756], ["M9", 417.000, 57.756], ["M9", 425.000, 114.268], ["M9", 425.000, 120.268], ["M9", 425.000, 126.268], ["M9", 417.000, 114.268], ["M9", 417.000, 120.268], ["M9", 417.000, 126.268], ["M9", 425.000, 182.781], ["M9", 425.000, 188.781], ["M9", 425.000, 194.781], ["M9", 417.000, 182.781], ["M9", 417.000, 188.781], ["M9", 417.000, 194.781]]
